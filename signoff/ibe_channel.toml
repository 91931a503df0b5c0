# numbat-ibe channel partition
include = "signoff/ibe_channel.limits.toml"
design = "designs/ibe_channel.json"

[files]
synth = "build/synth/ihp/channel/synth.v"
def = "build/pnr/ibe_channel/final.def"
gds = "build/pnr/ibe_channel/ibe_channel.gds"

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
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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

# Restart sweep and reset losses among the bench runs at K = 8
[[goal]]
figure = "bench_restarts_checked"
min = 47

[[goal]]
figure = "bench_losses_checked"
min = 12

# Workload power of a partition at the typical corner, 10% below release 1.4
[[goal]]
figure = "power_mw"
max = 33.6
