source flow/lib/setup.tcl
set ::clock_tree_built 1
read_stage route
set_dont_use $::env(FLOW_DONT_USE)
set_propagated_clock [all_clocks]

# ROUTED REPAIR
# The last misses on the routed database are taken in rounds for any gain, each routed and
# extracted again: up to four rounds with 5 ps of setup and 20% of the slew and load limits in
# hand. The hold margin is the level's own.
flow_routed_repair 5 $eco_hold_margin 20 4 1 $platform/rcx_patterns.rules
write_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage eco
