# A global-route trial on a level's clock-tree database: the stage's first route only, with the
# level's layer adjustments, then the trial's own edits (GROUTE_TRIAL, a script or empty), which
# may give global_route further options in groute_trial_args. It writes the congestion report and
# the guides into GROUTE_TRIAL_OUT and changes no stage.
source flow/lib/setup.tcl
set ::clock_tree_built 1
read_stage cts
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
set groute_trial_args {}
if {$::env(GROUTE_TRIAL) ne ""} {
  source $::env(GROUTE_TRIAL)
}
global_route -congestion_report_file $::env(GROUTE_TRIAL_OUT)/congestion.rpt -verbose -allow_congestion \
  {*}$groute_trial_args
write_guides $::env(GROUTE_TRIAL_OUT)/route.guide
