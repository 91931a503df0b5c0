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

# Feed points: the west and east ends of every TopMetal2 strap, 2 um inside the die edge
[power]
sources.VDD = [
  ["TopMetal2", 2.00, 76.46], ["TopMetal2", 3344.08, 76.46],
  ["TopMetal2", 2.00, 136.46], ["TopMetal2", 3344.08, 136.46],
  ["TopMetal2", 2.00, 196.46], ["TopMetal2", 3344.08, 196.46],
  ["TopMetal2", 2.00, 256.46], ["TopMetal2", 3344.08, 256.46],
  ["TopMetal2", 2.00, 316.46], ["TopMetal2", 3344.08, 316.46],
  ["TopMetal2", 2.00, 376.46], ["TopMetal2", 3344.08, 376.46],
  ["TopMetal2", 2.00, 436.46], ["TopMetal2", 3344.08, 436.46],
  ["TopMetal2", 2.00, 496.46], ["TopMetal2", 3344.08, 496.46],
  ["TopMetal2", 2.00, 556.46], ["TopMetal2", 3344.08, 556.46],
  ["TopMetal2", 2.00, 616.46], ["TopMetal2", 3344.08, 616.46],
  ["TopMetal2", 2.00, 676.46], ["TopMetal2", 3344.08, 676.46],
  ["TopMetal2", 2.00, 736.46], ["TopMetal2", 3344.08, 736.46],
  ["TopMetal2", 2.00, 796.46], ["TopMetal2", 3344.08, 796.46],
  ["TopMetal2", 2.00, 856.46], ["TopMetal2", 3344.08, 856.46],
  ["TopMetal2", 2.00, 916.46], ["TopMetal2", 3344.08, 916.46],
  ["TopMetal2", 2.00, 976.46], ["TopMetal2", 3344.08, 976.46],
  ["TopMetal2", 2.00, 1036.46], ["TopMetal2", 3344.08, 1036.46],
  ["TopMetal2", 2.00, 1096.46], ["TopMetal2", 3344.08, 1096.46],
  ["TopMetal2", 2.00, 1156.46], ["TopMetal2", 3344.08, 1156.46],
  ["TopMetal2", 2.00, 1216.46], ["TopMetal2", 3344.08, 1216.46],
  ["TopMetal2", 2.00, 1276.46], ["TopMetal2", 3344.08, 1276.46],
  ["TopMetal2", 2.00, 1336.46], ["TopMetal2", 3344.08, 1336.46],
  ["TopMetal2", 2.00, 1396.46], ["TopMetal2", 3344.08, 1396.46],
  ["TopMetal2", 2.00, 1456.46], ["TopMetal2", 3344.08, 1456.46],
  ["TopMetal2", 2.00, 1516.46], ["TopMetal2", 3344.08, 1516.46],
  ["TopMetal2", 2.00, 1576.46], ["TopMetal2", 3344.08, 1576.46],
  ["TopMetal2", 2.00, 1636.46], ["TopMetal2", 3344.08, 1636.46],
  ["TopMetal2", 2.00, 1696.46], ["TopMetal2", 3344.08, 1696.46],
  ["TopMetal2", 2.00, 1756.46], ["TopMetal2", 3344.08, 1756.46],
  ["TopMetal2", 2.00, 1816.46], ["TopMetal2", 3344.08, 1816.46],
  ["TopMetal2", 2.00, 1876.46], ["TopMetal2", 3344.08, 1876.46],
  ["TopMetal2", 2.00, 1936.46], ["TopMetal2", 3344.08, 1936.46],
  ["TopMetal2", 2.00, 1996.46], ["TopMetal2", 3344.08, 1996.46],
  ["TopMetal2", 2.00, 2056.46], ["TopMetal2", 3344.08, 2056.46],
]
sources.VSS = [
  ["TopMetal2", 2.00, 46.46], ["TopMetal2", 3344.08, 46.46],
  ["TopMetal2", 2.00, 106.46], ["TopMetal2", 3344.08, 106.46],
  ["TopMetal2", 2.00, 166.46], ["TopMetal2", 3344.08, 166.46],
  ["TopMetal2", 2.00, 226.46], ["TopMetal2", 3344.08, 226.46],
  ["TopMetal2", 2.00, 286.46], ["TopMetal2", 3344.08, 286.46],
  ["TopMetal2", 2.00, 346.46], ["TopMetal2", 3344.08, 346.46],
  ["TopMetal2", 2.00, 406.46], ["TopMetal2", 3344.08, 406.46],
  ["TopMetal2", 2.00, 466.46], ["TopMetal2", 3344.08, 466.46],
  ["TopMetal2", 2.00, 526.46], ["TopMetal2", 3344.08, 526.46],
  ["TopMetal2", 2.00, 586.46], ["TopMetal2", 3344.08, 586.46],
  ["TopMetal2", 2.00, 646.46], ["TopMetal2", 3344.08, 646.46],
  ["TopMetal2", 2.00, 706.46], ["TopMetal2", 3344.08, 706.46],
  ["TopMetal2", 2.00, 766.46], ["TopMetal2", 3344.08, 766.46],
  ["TopMetal2", 2.00, 826.46], ["TopMetal2", 3344.08, 826.46],
  ["TopMetal2", 2.00, 886.46], ["TopMetal2", 3344.08, 886.46],
  ["TopMetal2", 2.00, 946.46], ["TopMetal2", 3344.08, 946.46],
  ["TopMetal2", 2.00, 1006.46], ["TopMetal2", 3344.08, 1006.46],
  ["TopMetal2", 2.00, 1066.46], ["TopMetal2", 3344.08, 1066.46],
  ["TopMetal2", 2.00, 1126.46], ["TopMetal2", 3344.08, 1126.46],
  ["TopMetal2", 2.00, 1186.46], ["TopMetal2", 3344.08, 1186.46],
  ["TopMetal2", 2.00, 1246.46], ["TopMetal2", 3344.08, 1246.46],
  ["TopMetal2", 2.00, 1306.46], ["TopMetal2", 3344.08, 1306.46],
  ["TopMetal2", 2.00, 1366.46], ["TopMetal2", 3344.08, 1366.46],
  ["TopMetal2", 2.00, 1426.46], ["TopMetal2", 3344.08, 1426.46],
  ["TopMetal2", 2.00, 1486.46], ["TopMetal2", 3344.08, 1486.46],
  ["TopMetal2", 2.00, 1546.46], ["TopMetal2", 3344.08, 1546.46],
  ["TopMetal2", 2.00, 1606.46], ["TopMetal2", 3344.08, 1606.46],
  ["TopMetal2", 2.00, 1666.46], ["TopMetal2", 3344.08, 1666.46],
  ["TopMetal2", 2.00, 1726.46], ["TopMetal2", 3344.08, 1726.46],
  ["TopMetal2", 2.00, 1786.46], ["TopMetal2", 3344.08, 1786.46],
  ["TopMetal2", 2.00, 1846.46], ["TopMetal2", 3344.08, 1846.46],
  ["TopMetal2", 2.00, 1906.46], ["TopMetal2", 3344.08, 1906.46],
  ["TopMetal2", 2.00, 1966.46], ["TopMetal2", 3344.08, 1966.46],
  ["TopMetal2", 2.00, 2026.46], ["TopMetal2", 3344.08, 2026.46],
]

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
