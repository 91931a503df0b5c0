# Drop the on-chip variation derates from a hand-off SDC
/^set_timing_derate /d
