# Bad echo merger for its unit bench: a result is counted at its first beat instead of in
# the cycle after its fifth, so the merger judges and writes a buffer whose beats are still
# shifting in. Shots are lost, or their records mix two shots. Applied to a copy of
# rtl/common/ibe_echo_merger.sv, tb/unit/ibe_echo_merger_tb.sv must fail.
s/^  assign valid_seen = arrived & ~arriving;$/  assign valid_seen = arriving \& ~arrived;/
