# Bad input: top constraints with the global derates and no early derate on the partition copies
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
