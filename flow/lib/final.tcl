source flow/lib/setup.tcl
set ::clock_tree_built 1
read_stage eco
set_propagated_clock [all_clocks]

# FILL
# Each threshold flavor has its own fillers, so that the implant stays continuous along a row.
set fillers {}
foreach vt {R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# CHECKS
# The router's own check and a trace of the wiring; sign-off repeats both on its own.
lassign [flow_wiring_check $build/final_drc.rpt] markers faults
puts "final: router markers $markers, wiring faults $faults"

# OUTPUTS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
# A fresh session's extraction feeds the SPEF, not the timer: the report reads the SPEF back for
# each corner, as sign-off does.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
report_stage final
