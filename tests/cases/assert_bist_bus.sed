# Bad BIST controller for the top bench: it reads while entering BIST, before BIST_EN is
# raised. Applied to a copy of rtl/common/ibe_bist_controller.sv, the assertion bus_enabled
# must fail in test=bist.
s/^      bus_read <= state == MARCH && mode_sync && !operation_write;$/      bus_read <= (state == MARCH \&\& mode_sync \&\& !operation_write) || state == ENTER;/
