source flow/lib/setup.tcl
set corner $::env(FLOW_CORNER)

# The constraints are read without the driving cell, which the timing model would add to every arc.
set csx_views 1
set ::clock_tree_built 1
read_stage $::env(FLOW_VIEW_STAGE)
set_propagated_clock [all_clocks]
# The final stage's SPEF gives the wires. Extraction in this session would feed no timing: the
# first views, made that way, had no wire delay at all and a clock tree 80 ps too short.
if {$::env(FLOW_VIEW_STAGE) eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

# ABSTRACT
# The partition uses every layer up to M6, so the top sees those layers blocked over the whole
# outline, apart from the pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

# TIMING VIEW
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
