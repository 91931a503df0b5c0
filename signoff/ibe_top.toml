# numbat-ibe top level
include = "signoff/ibe_top.limits.toml"
design = "designs/ibe_top.json"

[files]
synth = "build/synth/ihp/top/synth.v"
def = "build/pnr/ibe_top/final.def"
gds = "build/pnr/ibe_top/ibe_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ibe_top.sdc"]
vars = { IBE_KIT = "ihp", IBE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ibe_top.sdc"]
vars = { IBE_KIT = "ihp", IBE_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/ibe_top.sdc"]
vars = { IBE_KIT = "ihp", IBE_MODE = "bist" }

# Code table and echo FIFO
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Sample and mask banks inside the partitions
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Channel partition, placed four times
[[macro]]
name = "ibe_channel"
lef = "build/pnr/ibe_channel/ibe_channel.lef"
gds = "build/pnr/ibe_channel/ibe_channel.gds"
lib = { slow = "build/pnr/ibe_channel/ibe_channel_slow.lib", typical = "build/pnr/ibe_channel/ibe_channel_typ.lib", fast = "build/pnr/ibe_channel/ibe_channel_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low"

# Reset pins, bypassed in scan shift
[[crossing]]
scheme = "other"
from = ["sample_rst_n", "link_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in scan shift the reset pins reach the registers straight, held inactive by the tester"

[[crossing]]
scheme = "reset"
from = ["sample_rst_n", "link_rst_n"]
modes = ["func", "bist"]
reason = "each reset pin is asserted asynchronously and released through a two-flop reset synchronizer in each domain"

# Each domain's functional reset seen in the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.u_sample_function.second", "u_reset_control.u_link_function.second"]
reason = "the functional reset of each domain is carried into the other through a two-flop synchronizer, so that both sides of every crossing are cleared"

# BIST hold into the link domain
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_controller.hold"]
reason = "the BIST hold of the functional logic is carried into the link domain through a two-flop synchronizer"

# Configuration toggle handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config_decoder.request", "u_top_registers.acknowledge"]
reason = "the request and acknowledge toggles of the configuration handshake each cross through a two-flop synchronizer and one more stage"

[[crossing]]
scheme = "qualified"
from = ["u_config_decoder.held_code", "u_config_decoder.held_address", "u_config_decoder.held_data"]
reason = "the held write is stable from the request toggle until the acknowledge, and the sample side loads it only on a synchronized new request"

# Echo FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_echo_fifo.write_gray", "u_echo_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, through two-flop synchronizers"

# BIST pins
[[crossing]]
scheme = "synchroniser"
from = ["bist_mode", "bist_start"]
reason = "asynchronous test pins, through a two-flop synchronizer into sample_clk"

# FIFO read data compared in BIST
[[crossing]]
scheme = "other"
from = ["u_echo_fifo.u_ram.u_macro"]
to = ["u_bist_collar.fifo_capture"]
reason = "in bist the FIFO's port B reads on sample_clk through its BIST clock pin, but the macro's Liberty relates B_DOUT to B_CLK (link_clk) alone; in func the compare register is unused"
