# Bad pass control for its unit bench: it is free again in the cycle after the last pass,
# as before the result went out in beats, so a window done during the beats starts pass 1,
# whose pass start clears the peak list before the last entries have left. Applied to a
# copy of rtl/common/ibe_pass_control.sv, tb/unit/ibe_pass_control_tb.sv must fail.
s/^      if (send_last) begin$/      if (finish) begin/
