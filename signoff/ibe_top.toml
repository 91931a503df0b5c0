# numbat-ibe top level
include = "signoff/ibe_top.limits.toml"
design = "designs/ibe_top.json"

[files]
synth = "build/synth/ihp/top/synth.v"
def = "build/pnr/ibe_top/final.def"
gds = "build/pnr/ibe_top/ibe_top.gds"

# The SDC's transition limit, held at every corner
[timing]
max_slew_ns = 1.0

# Kit views: the installed kit's cell Liberty (revision 0.1.4) at every corner, its technology and
# cell LEFs, cell layouts and cell netlist, in place of the flow platform's copies
# (specification, Kit views)
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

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

# Feed points: the west and east ends of every TopMetal2 strap, 2 um inside the die edge.
# Written by flow/power_sources.py from the placed top.
[power]
sources.VDD = [
  ["TopMetal2", 2.00, 56.00],
  ["TopMetal2", 3288.40, 56.00],
  ["TopMetal2", 2.00, 104.00],
  ["TopMetal2", 3288.40, 104.00],
  ["TopMetal2", 2.00, 152.00],
  ["TopMetal2", 3288.40, 152.00],
  ["TopMetal2", 2.00, 200.00],
  ["TopMetal2", 3288.40, 200.00],
  ["TopMetal2", 2.00, 248.00],
  ["TopMetal2", 3288.40, 248.00],
  ["TopMetal2", 2.00, 296.00],
  ["TopMetal2", 3288.40, 296.00],
  ["TopMetal2", 2.00, 344.00],
  ["TopMetal2", 3288.40, 344.00],
  ["TopMetal2", 2.00, 392.00],
  ["TopMetal2", 3288.40, 392.00],
  ["TopMetal2", 2.00, 440.00],
  ["TopMetal2", 3288.40, 440.00],
  ["TopMetal2", 2.00, 488.00],
  ["TopMetal2", 3288.40, 488.00],
  ["TopMetal2", 2.00, 536.00],
  ["TopMetal2", 3288.40, 536.00],
  ["TopMetal2", 2.00, 584.00],
  ["TopMetal2", 3288.40, 584.00],
  ["TopMetal2", 2.00, 632.00],
  ["TopMetal2", 3288.40, 632.00],
  ["TopMetal2", 2.00, 680.00],
  ["TopMetal2", 3288.40, 680.00],
  ["TopMetal2", 2.00, 728.00],
  ["TopMetal2", 3288.40, 728.00],
  ["TopMetal2", 2.00, 776.00],
  ["TopMetal2", 3288.40, 776.00],
  ["TopMetal2", 2.00, 824.00],
  ["TopMetal2", 3288.40, 824.00],
  ["TopMetal2", 2.00, 872.00],
  ["TopMetal2", 3288.40, 872.00],
  ["TopMetal2", 2.00, 920.00],
  ["TopMetal2", 3288.40, 920.00],
  ["TopMetal2", 2.00, 968.00],
  ["TopMetal2", 3288.40, 968.00],
  ["TopMetal2", 2.00, 1016.00],
  ["TopMetal2", 3288.40, 1016.00],
  ["TopMetal2", 2.00, 1064.00],
  ["TopMetal2", 3288.40, 1064.00],
  ["TopMetal2", 2.00, 1112.00],
  ["TopMetal2", 3288.40, 1112.00],
  ["TopMetal2", 2.00, 1160.00],
  ["TopMetal2", 3288.40, 1160.00],
  ["TopMetal2", 2.00, 1208.00],
  ["TopMetal2", 3288.40, 1208.00],
  ["TopMetal2", 2.00, 1256.00],
  ["TopMetal2", 3288.40, 1256.00],
  ["TopMetal2", 2.00, 1304.00],
  ["TopMetal2", 3288.40, 1304.00],
  ["TopMetal2", 2.00, 1352.00],
  ["TopMetal2", 3288.40, 1352.00],
  ["TopMetal2", 2.00, 1400.00],
  ["TopMetal2", 3288.40, 1400.00],
  ["TopMetal2", 2.00, 1448.00],
  ["TopMetal2", 3288.40, 1448.00],
  ["TopMetal2", 2.00, 1496.00],
  ["TopMetal2", 3288.40, 1496.00],
  ["TopMetal2", 2.00, 1544.00],
  ["TopMetal2", 3288.40, 1544.00],
  ["TopMetal2", 2.00, 1592.00],
  ["TopMetal2", 3288.40, 1592.00],
  ["TopMetal2", 2.00, 1640.00],
  ["TopMetal2", 3288.40, 1640.00],
  ["TopMetal2", 2.00, 1688.00],
  ["TopMetal2", 3288.40, 1688.00],
  ["TopMetal2", 2.00, 1736.00],
  ["TopMetal2", 3288.40, 1736.00],
  ["TopMetal2", 2.00, 1784.00],
  ["TopMetal2", 3288.40, 1784.00],
  ["TopMetal2", 2.00, 1832.00],
  ["TopMetal2", 3288.40, 1832.00],
  ["TopMetal2", 2.00, 1880.00],
  ["TopMetal2", 3288.40, 1880.00],
  ["TopMetal2", 2.00, 1928.00],
  ["TopMetal2", 3288.40, 1928.00],
  ["TopMetal2", 2.00, 1976.00],
  ["TopMetal2", 3288.40, 1976.00],
  ["TopMetal2", 2.00, 2024.00],
  ["TopMetal2", 3288.40, 2024.00],
]
sources.VSS = [
  ["TopMetal2", 2.00, 32.00],
  ["TopMetal2", 3288.40, 32.00],
  ["TopMetal2", 2.00, 80.00],
  ["TopMetal2", 3288.40, 80.00],
  ["TopMetal2", 2.00, 128.00],
  ["TopMetal2", 3288.40, 128.00],
  ["TopMetal2", 2.00, 176.00],
  ["TopMetal2", 3288.40, 176.00],
  ["TopMetal2", 2.00, 224.00],
  ["TopMetal2", 3288.40, 224.00],
  ["TopMetal2", 2.00, 272.00],
  ["TopMetal2", 3288.40, 272.00],
  ["TopMetal2", 2.00, 320.00],
  ["TopMetal2", 3288.40, 320.00],
  ["TopMetal2", 2.00, 368.00],
  ["TopMetal2", 3288.40, 368.00],
  ["TopMetal2", 2.00, 416.00],
  ["TopMetal2", 3288.40, 416.00],
  ["TopMetal2", 2.00, 464.00],
  ["TopMetal2", 3288.40, 464.00],
  ["TopMetal2", 2.00, 512.00],
  ["TopMetal2", 3288.40, 512.00],
  ["TopMetal2", 2.00, 560.00],
  ["TopMetal2", 3288.40, 560.00],
  ["TopMetal2", 2.00, 608.00],
  ["TopMetal2", 3288.40, 608.00],
  ["TopMetal2", 2.00, 656.00],
  ["TopMetal2", 3288.40, 656.00],
  ["TopMetal2", 2.00, 704.00],
  ["TopMetal2", 3288.40, 704.00],
  ["TopMetal2", 2.00, 752.00],
  ["TopMetal2", 3288.40, 752.00],
  ["TopMetal2", 2.00, 800.00],
  ["TopMetal2", 3288.40, 800.00],
  ["TopMetal2", 2.00, 848.00],
  ["TopMetal2", 3288.40, 848.00],
  ["TopMetal2", 2.00, 896.00],
  ["TopMetal2", 3288.40, 896.00],
  ["TopMetal2", 2.00, 944.00],
  ["TopMetal2", 3288.40, 944.00],
  ["TopMetal2", 2.00, 992.00],
  ["TopMetal2", 3288.40, 992.00],
  ["TopMetal2", 2.00, 1040.00],
  ["TopMetal2", 3288.40, 1040.00],
  ["TopMetal2", 2.00, 1088.00],
  ["TopMetal2", 3288.40, 1088.00],
  ["TopMetal2", 2.00, 1136.00],
  ["TopMetal2", 3288.40, 1136.00],
  ["TopMetal2", 2.00, 1184.00],
  ["TopMetal2", 3288.40, 1184.00],
  ["TopMetal2", 2.00, 1232.00],
  ["TopMetal2", 3288.40, 1232.00],
  ["TopMetal2", 2.00, 1280.00],
  ["TopMetal2", 3288.40, 1280.00],
  ["TopMetal2", 2.00, 1328.00],
  ["TopMetal2", 3288.40, 1328.00],
  ["TopMetal2", 2.00, 1376.00],
  ["TopMetal2", 3288.40, 1376.00],
  ["TopMetal2", 2.00, 1424.00],
  ["TopMetal2", 3288.40, 1424.00],
  ["TopMetal2", 2.00, 1472.00],
  ["TopMetal2", 3288.40, 1472.00],
  ["TopMetal2", 2.00, 1520.00],
  ["TopMetal2", 3288.40, 1520.00],
  ["TopMetal2", 2.00, 1568.00],
  ["TopMetal2", 3288.40, 1568.00],
  ["TopMetal2", 2.00, 1616.00],
  ["TopMetal2", 3288.40, 1616.00],
  ["TopMetal2", 2.00, 1664.00],
  ["TopMetal2", 3288.40, 1664.00],
  ["TopMetal2", 2.00, 1712.00],
  ["TopMetal2", 3288.40, 1712.00],
  ["TopMetal2", 2.00, 1760.00],
  ["TopMetal2", 3288.40, 1760.00],
  ["TopMetal2", 2.00, 1808.00],
  ["TopMetal2", 3288.40, 1808.00],
  ["TopMetal2", 2.00, 1856.00],
  ["TopMetal2", 3288.40, 1856.00],
  ["TopMetal2", 2.00, 1904.00],
  ["TopMetal2", 3288.40, 1904.00],
  ["TopMetal2", 2.00, 1952.00],
  ["TopMetal2", 3288.40, 1952.00],
  ["TopMetal2", 2.00, 2000.00],
  ["TopMetal2", 3288.40, 2000.00],
]

# Code table and echo FIFO
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Sample and mask banks inside the partitions
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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

# Restart sweep and reset losses among the bench runs at K = 8
[[goal]]
figure = "bench_restarts_checked"
min = 47

[[goal]]
figure = "bench_losses_checked"
min = 12

# Workload power of the die, its four partitions included at the typical corner, 10% below release 1.4
[[goal]]
figure = "power_mw"
max = 146.4
