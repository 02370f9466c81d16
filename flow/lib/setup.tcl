source flow/lib/hooks.tcl
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)

# TIMING LIBRARIES
# From the clock tree on, the fast corner is loaded beside the slow one, so that hold is repaired
# where it binds.
if {[info exists ::env(FLOW_FAST_LIBS)]} {
  define_corners SS FF
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner FF $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# CONSTRAINTS
# The flow times memory BIST and scan shift together with the functional mode: the case analysis
# that holds bist_mode and scan_en at 0 is taken off again, so that repair also sees the paths that
# only BIST uses, the shift paths' hold, and the slew of the scan_en tree, which a constant net
# does not have. Both signals are static within a mode, so no path is timed through them here.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {[string match *_func.sdc $::env(FLOW_SDC)]} {
    foreach object [concat [get_ports -quiet {bist_mode scan_en}] [get_pins -quiet u_sync_bist_mode.stage2_q*/QN]] {
      unset_case_analysis $object
      set_false_path -through $object
    }
  }
}

# DESIGN
proc read_netlist {netlist} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $::level
  read_constraints
  source $::platform/setRC.tcl
}

proc read_stage {name} {
  read_db $::build/$name.odb
  uplevel #0 [list source flow/$::level/settings.tcl]
  read_constraints
  source $::platform/setRC.tcl
}

proc write_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# REPORTS
# One summary per stage: setup and hold at the slow corner, the utilization of the rows, and
# the SLVT share of the logic cells (taps and macros left out).
proc report_stage {name} {
  set block [ord::get_db_block]
  set total 0
  set slvt 0
  set scan 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match SDFH* [$master getName]]} {
      incr scan
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
  }
  set report $::build/$name.rpt
  report_design_area > $report
  report_wns -digits 1 >> $report
  report_tns -digits 1 >> $report
  if {[info exists ::env(FLOW_FAST_LIBS)]} {
    foreach corner {SS FF} {
      set out [open $report a]
      puts $out "hold $corner"
      close $out
      report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
    }
  } else {
    report_worst_slack -min -digits 1 >> $report
  }
  set out [open $report a]
  puts $out [format "row_utilization %.4f" [expr {$cell_area / $row_area}]]
  puts $out "core_cells $total"
  puts $out "slvt_cells $slvt"
  puts $out [format "slvt_share %.4f" [expr {$total ? double($slvt) / $total : 0.0}]]
  puts $out "scan_flops $scan"
  close $out
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $::build/$name.timing.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $::build/$name.timing.rpt
}
