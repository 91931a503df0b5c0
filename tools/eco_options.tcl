# Router options for the routed ECO stage

# laypnr's timing repair weighs area against slack and stopped the top's ECO at -0.67 ns with
# 147% of the cells' area still free; let it size further.
set_opt_config -area_per_period 30 -effort high
