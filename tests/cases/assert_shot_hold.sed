# Bad shot sequencer for the top bench: shot_code changes in the cycle after shot_start, the
# cycle in which each partition's bank takes it. Applied to a copy of
# rtl/common/ibe_shot_sequencer.sv, the assertion hold_shot must fail in test=workload.
s/^    \.enable      (read_delay\[1\] || !rst_n),$/    .enable      (read_delay[1] || shot_start || !rst_n),/
s/^      shot_code <= code_data;$/      shot_code <= code_data ^ 32'(shot_start);/
