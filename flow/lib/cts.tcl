source flow/lib/setup.tcl
read_stage place
set_dont_use $::env(FLOW_DONT_USE)

# CLOCK TREE
# The tree is routed on M5, whose resistance is far below the platform's clock estimate.
# The skew bound is that of a partition, 60 ps.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 60

# Port budgets count from the tree's mean arrival once it is built, so the constraints are read
# again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_built

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
write_stage cts
report_stage cts
report_clock_skew > $build/cts.skew.rpt
