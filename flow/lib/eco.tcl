source flow/lib/setup.tcl
set ::clock_tree_built 1
read_stage route
set_dont_use $::env(FLOW_DONT_USE)
set_propagated_clock [all_clocks]

# ROUTED REPAIR
# The last misses on the routed database are taken in rounds for any gain, each routed and
# extracted again. The hold margin is the level's own.
repair_routed_timing -all_gains -setup_margin 5 -hold_margin $eco_hold_margin -rounds 4 \
  -design_args {-slew_margin 20 -cap_margin 20} \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
write_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage eco
