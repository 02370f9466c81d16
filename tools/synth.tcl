set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Standard cells come first because the first library sets the units (ps, fF); macros and views follow.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# DESIGN
# The top builds each hardened partition as a black box, timed by its Liberty view.
set options [list -top $top -unit_per_file]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$env(SYNTH_FILES)

# Registers keep their RTL names and are never joined or dropped as constant, so that
# the equivalence and structure checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so no tree latency may be charged
# to them: a propagated clock makes synthesis take the clock as arriving at the registers.
set_propagated_clock [all_clocks]

# Every kit cell that the RTL instantiates (clock gates, lockup latches, clock mux) stays as
# written, also where an input is tied and the cell looks redundant.
set placed [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $placed]} {
  set_dont_touch $placed
}

# BUILD
synthesize -effort medium

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_timing.txt

set cells [get_cells *]
set total [llength $cells]
set slvt 0
foreach cell $cells {
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set report [open $out/synth_count.txt w]
puts $report "cells $total"
puts $report "slvt_cells $slvt"
puts $report [format "slvt_share %.4f" [expr {$total ? double($slvt) / $total : 0.0}]]
close $report

write_netlist $out/synth.v
