source flow/lib/setup.tcl

# SHIFT MODE
# This session reads the shift constraints and repairs setup and hold in that mode.
set ::clock_tree_built 1
read_stage cts_func
set_dont_use $::env(FLOW_DONT_USE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Setup in shift is repaired too: the functional constraints leave scan_out untimed, and a chain's
# end latch can stand far from its pin, which missed the shift budget by 250 ps in flat timing.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 0
detailed_placement
check_placement
estimate_parasitics -placement
write_stage cts
report_stage cts_shift
