source flow/lib/setup.tcl
read_stage $::env(FLOW_STAGE)
estimate_parasitics -placement
report_stage $::env(FLOW_STAGE)_$::env(FLOW_MODE)
