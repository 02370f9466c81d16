source flow/lib/setup.tcl

# SHIFT MODE
# This session reads the shift constraints and repairs hold in that mode.
set ::clock_tree_built 1
read_stage cts_func
set_dont_use $::env(FLOW_DONT_USE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Setup is not repaired here: this session times the functional paths at the 10 ns scan clock, and
# a setup repair in it resized 14,525 cells of the top for area, which cost the functional mode up
# to 100 ps at global route and took 707 hold buffers.
repair_timing -hold -hold_margin 0
# The paths from the scan_in ports of this level's own chains are timed in shift alone, so the
# routed repairs, which read the functional constraints, never see them. The first flop of each
# of these chains gets the level's margin as extra hold uncertainty at its clock pin, in this
# session alone, for a second repair. (False paths on everything else do not serve: an input
# delay with a reference pin counts as starting at that pin's register.)
if {$shift_scan_in_hold_margin > 0} {
  set firsts {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set name "scan_in\[[expr {$chain + $::scan_port_offset}]\]"
    set port ""
    foreach candidate [get_ports scan_in*] {
      if {[get_full_name $candidate] eq $name} {
        set port $candidate
      }
    }
    if {$port eq ""} {
      error "no port $name"
    }
    set net [get_nets -of_objects $port]
    # Through the port's buffers to the scan input of the chain's first flop.
    while {1} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} {
        error "scan_in chain $chain: [llength $loads] loads on [get_full_name $net]"
      }
      set cell [get_cells -of_objects $loads]
      if {[string match SDFH* [get_property $cell ref_name]]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    lappend firsts [get_pins -of_objects $cell -filter "name == CLK"]
  }
  set_clock_uncertainty -hold [expr {8 + $shift_scan_in_hold_margin}] $firsts
  repair_timing -hold -hold_margin 0
}
detailed_placement
check_placement
estimate_parasitics -placement
write_stage cts
report_stage cts_shift
