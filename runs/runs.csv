run,date,level,kit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
trial-k8-ihp-channel,2026-12-22,ibe_channel,ihp,synthesis,-0.793,-67.244,,,,37494,852110,"LANES = 8; cells without buffers and ties; area includes 356459 um2 of SRAM; ideal clocks"
trial-k8-ihp-top,2026-12-22,ibe_top,ihp,synthesis,0.812,0.000,,,,3816,244483,"ibe_channel as a black box; area includes 145755 um2 of SRAM; ideal clocks"
trial-k8-sky130-channel,2026-12-22,ibe_channel,sky130,synthesis,-2.427,-1192.661,,,,37381,1846329,"LANES = 8; reference; area includes 1519579 um2 of SRAM with typical views only"
trial-k8-sky130-top,2026-12-22,ibe_top,sky130,synthesis,-1.644,-166.659,,,,3298,429176,"reference; ibe_channel as a black box; area includes 381425 um2 of SRAM"
trial-k4-ihp-channel,2026-12-22,ibe_channel,ihp,synthesis,-0.671,-33.762,,,,24670,713566,"LANES = 4 from a copy of the package; area includes 356459 um2 of SRAM"
trial-k4-sky130-channel,2026-12-22,ibe_channel,sky130,synthesis,-2.561,-719.975,,,,24792,1749112,"LANES = 4 from a copy of the package; reference"
