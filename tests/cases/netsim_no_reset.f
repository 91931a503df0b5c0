// Reset never asserted: the channel starts from X and no register is ever cleared, so
// the reset check must find every control output unknown.
+reset_ns=0
