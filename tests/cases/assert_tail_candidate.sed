# Bad peak unit for the top bench: a tail step shifts a valid candidate in, built from the
# lanes' held scores. Applied to a copy of rtl/common/ibe_peak_unit.sv, the assertion
# tail_invalid must fail in test=workload.
s/(AHEAD'(score_valid) << (AHEAD - 1))/(AHEAD'(advance) << (AHEAD - 1))/
