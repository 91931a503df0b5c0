# Bad partition input for the top bench: the capture window starts a cycle late, so it takes a
# word that the top's sample register loaded with fe_blank high. Applied to a copy of
# rtl/common/ibe_channel_input.sv, the assertion hold_window must fail in test=workload.
s/^  localparam int SAMPLE_LEAD = 2;$/  localparam int SAMPLE_LEAD = 3;/
