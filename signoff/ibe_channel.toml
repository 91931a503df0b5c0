# numbat-ibe channel partition
include = "signoff/ibe_channel.limits.toml"
design = "designs/ibe_channel.json"

[files]
synth = "build/synth/ihp/channel/synth.v"
def = "build/pnr/ibe_channel/final.def"
gds = "build/pnr/ibe_channel/ibe_channel.gds"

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

# Restart sweep and reset losses among the bench runs at K = 8
[[goal]]
figure = "bench_restarts_checked"
min = 47

[[goal]]
figure = "bench_losses_checked"
min = 12
