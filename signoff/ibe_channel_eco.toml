# numbat-ibe channel partition, release 1.1: the restart ECO on the release 1.0 layout
include = "signoff/ibe_channel.limits.toml"
design = "build/eco/ibe_channel.json"

[files]
synth = "build/eco/tree/build/synth/ihp/channel/synth.v"
def = "build/eco/tree/build/pnr/ibe_channel/final.def"
gds = "build/eco/tree/build/pnr/ibe_channel/ibe_channel.gds"

# Partition ports, registered on both sides, 60% of the period outside
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ibe_channel.sdc"]
vars = { IBE_KIT = "ihp", IBE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ibe_channel.sdc"]
vars = { IBE_KIT = "ihp", IBE_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/ibe_channel.sdc"]
vars = { IBE_KIT = "ihp", IBE_MODE = "bist" }

# Sample and mask banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Code table and echo FIFO of the top, for the top's bench
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low"

# Against the routed start, which is the release 1.0 layout. The netlist and logic kinds are left
# out, because the ECO changes the function of 81 registers' inputs. The tree and the placement
# are kept, because the ECO adds and removes no register and moves no start cell. The cells that
# it takes out are excepted by name: they are the "remove" lines of the ECO's netlist patch
# (build/eco/tree/build/pnr/ibe_channel/eco_patch.txt, written by eco/netlist_diff.py).
[frozen]
start = "build/pnr/ibe_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "rebuffer1187", "rebuffer1188", "rebuffer1189", "rebuffer1190", "rebuffer1192", "rebuffer1193",
  "rebuffer1194", "rebuffer1195", "rebuffer1196", "rebuffer1197", "rebuffer1199", "rebuffer1200",
  "rebuffer1201", "rebuffer1202", "rebuffer1203", "rebuffer1204", "rebuffer1205", "rebuffer1206",
  "rebuffer1207", "rebuffer4672", "rebuffer4673", "_31292_", "_31293_", "_31296_", "_31299_",
  "_31300_", "_31301_", "_31302_", "_31303_", "_31304_", "_31305_", "_31306_", "_31307_",
  "_31308_", "_31309_", "_31310_", "_31311_", "_31312_", "_31313_", "_31314_", "_31315_",
  "_31320_", "_31321_", "_31322_", "_31323_", "_31324_", "_31325_", "_31327_", "_31328_",
  "_31329_", "_31330_", "_31331_", "_31332_", "_31333_", "_31334_", "_55828_", "_55829_",
  "_55830_", "_55831_", "_55833_", "_55834_", "_55836_", "_55837_", "_55838_", "_55839_",
  "_55840_", "_55841_", "_55843_", "_55844_", "_55845_", "_55846_", "_55847_", "_55848_",
  "_55849_", "_55850_", "_55851_", "_55852_", "_55853_", "_55854_", "_55855_", "_55856_",
  "_55857_", "_55858_", "_55859_", "_55860_", "_55861_", "_55862_", "_55863_", "_55864_",
  "_55865_", "_55866_", "_55867_", "_55868_", "_55869_", "_55870_", "_55871_", "_55872_",
  "_55873_", "_55874_", "_55875_", "_55876_", "_55877_", "_55878_", "_55879_", "_55880_",
  "_55881_", "_55882_", "_55883_", "_55884_", "_55885_", "_55886_", "_55887_", "_55888_",
  "_55889_", "_55890_", "_55892_", "_55893_", "_55894_", "_55895_", "_55899_", "_55900_",
  "_55902_", "_55903_", "_55906_", "_55907_", "_55909_", "_55910_", "_55912_", "_55913_",
  "_55914_", "_55915_", "_55916_", "_55917_", "_55918_", "_55919_", "_55920_", "_55921_",
  "_55922_", "_55923_", "_55924_", "_55925_", "_55926_", "_55927_", "_55928_", "_55929_",
  "_55930_", "_55931_", "_55932_", "_55933_", "_55934_", "_55935_", "_55936_", "_55937_",
  "_55938_", "_55939_", "_55940_", "_55941_", "_55942_", "_55943_", "_55944_", "_55945_",
  "_55946_", "_55947_", "_55948_", "_55949_", "_55950_", "_55951_", "_55952_", "_55953_",
  "_55954_", "_55955_", "_55956_", "_55957_", "_55958_", "_55959_", "_55960_", "_55961_",
  "_55962_", "_55963_", "_55964_", "_55965_", "_55966_", "_55967_", "_58918_",
]
reason = "the ECO takes out the start's logic for the bank enables, which no load reads once the 81 register inputs are driven by the new logic"

# Planned size of the ECO: the patch adds 189 cells and removes 184
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 250

# The restart sweep of the ECO's test patch, among the bench runs: every restart of its cases
# checked at K = 8
[[goal]]
figure = "bench_restarts_checked"
min = 47

# The reset losses of the ECO's test patch: every shot that a reset cuts or empties from the FIFO
# seen lost and uncounted
[[goal]]
figure = "bench_losses_checked"
min = 12
