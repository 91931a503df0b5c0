# Bad top registers for the top bench: cfg_data changes in the cycle after a write, the cycle
# in which each partition's registers take it. Applied to a copy of
# rtl/common/ibe_top_registers.sv, the assertion hold_bus must fail in test=config.
s/^      cfg_write <= '0;$/      cfg_write <= '0;\n      if (|cfg_write) cfg_data <= cfg_data ^ 18'd1;/
