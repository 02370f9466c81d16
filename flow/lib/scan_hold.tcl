source flow/lib/setup.tcl

# SHIFT HOLD
# The func constraints hold scan_en at 0, which leaves the chains' shift paths out of hold repair.
# This session reads the shift constraints, where scan_en is free, and repairs hold alone.
set ::clock_tree_built 1
read_stage cts_func
set_dont_use $::env(FLOW_DONT_USE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0
detailed_placement
check_placement
estimate_parasitics -placement
write_stage cts
report_stage cts_shift
