# Bad channel floorplan for the floorplan check: both mask SRAMs stand in R0, so their
# pins face the south edge instead of the logic. Applied to the placed channel DEF, the
# check must fail the two macro items of u_mask0 and u_mask1.
/- [^ ]* RM_IHPSG13_1P_256x16_c2_bm_bist /s/) FS ;/) N ;/
