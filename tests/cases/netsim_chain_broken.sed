# Broken scan link in the channel netlist: the scan input of one collar flop is tied to
# its own output, so the flop holds its unknown start value and the chain through it
# carries nothing. Applied to the routed channel netlist, the flush must fail that chain.
/sg13g2_sdfrbpq_[0-9] \\u_collar\.bist_address_pin\[1\]\$_DFF_PN0_ /,/;$/s/\.SCD([^)]*)/.SCD(\\u_collar.bist_address_pin[1] )/
