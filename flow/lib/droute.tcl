source flow/lib/setup.tcl
set ::clock_tree_built 1
read_stage groute
set_dont_use $::env(FLOW_DONT_USE)
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The global routes are made again from the saved placement, with the same settings as before.
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route
detailed_route -output_drc $build/droute_drc.rpt \
  -bottom_routing_layer $route_bottom -top_routing_layer $route_top -verbose 1
write_stage droute

# TIMING REPAIR ON EXTRACTED WIRES
# Sign-off's extraction read 4 ps more setup and up to 20% more slew than the router's on the
# partition, so the repair keeps that much in hand: 5 ps of setup, 2 ps of hold and 20% of the
# slew and load limits, in one round.
flow_routed_repair 5 2 20 0 0 $platform/rcx_patterns.rules
write_stage route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage route
