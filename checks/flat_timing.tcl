set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set where ${mode}_$corner
file mkdir $out

# LIBRARIES
# One corner per session, because several corners in one session mix their clock latencies.
define_corners $corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# NETLISTS
# The top's netlist instantiates csx_part, which the partition's netlist defines, so the design
# links flat through all four copies.
read_verilog $::env(CHECK_PART_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design csx_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == csx_part" *] {get_full_name $cell}]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  error "expected u_part0 to u_part3 as csx_part, found $partitions"
}

# A cell without a Liberty view would be an empty box that cuts its paths, so only taps, fill
# and decap may lack one.
set masters {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict set masters [get_property $cell ref_name] 1
  }
}
foreach master [dict keys $masters] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && ![llength [get_lib_cells -quiet */$master]]} {
    error "no timing view of $master"
  }
}

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(CHECK_TOP_SPEF)
  foreach partition $::partitions {
    read_spef -path $partition $::env(CHECK_PART_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The port budgets count from the built tree's mean arrival, and the loads that the SDC sets are
# timed wrongly until the parasitics are read again, so the files are read once more after it.
set ::clock_tree_built 1
read_sdc constraints/csx_top_$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# SLACK
proc figure_of {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    error "unparsed output of '$command': $text"
  }
  return $value
}

set figures [open $out/$where.figures.new w]
foreach name {CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_PART_NETLIST CHECK_PART_SPEF} {
  set path $::env($name)
  puts $figures "INFO input $where $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1]"
}
proc judge {name where value limit ok} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  set line "$verdict $name $where $value limit $limit"
  puts $line
  puts $::figures $line
}

set setup [figure_of {report_worst_slack -max -digits 1} {worst slack max (\S+)}]
set setup_tns [figure_of {report_tns -max -digits 1} {tns max (\S+)}]
set hold [figure_of {report_worst_slack -min -digits 1} {worst slack min (\S+)}]
set hold_tns [figure_of {report_tns -min -digits 1} {tns min (\S+)}]
judge setup_wns_ps $where $setup 0 [expr {$setup >= 0}]
judge setup_tns_ps $where $setup_tns 0 [expr {$setup_tns >= 0}]
judge hold_wns_ps $where $hold 0 [expr {$hold >= 0}]
judge hold_tns_ps $where $hold_tns 0 [expr {$hold_tns >= 0}]

# PARASITICS ANNOTATED
# A loaded net without parasitics means a netlist and a SPEF from different runs. Tie cells and
# inputs that drive nothing are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated 0
set partial 0
set skipped 0
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "whole" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $name eq ""} {
    continue
  }
  if {[string first / $name] >= 0} {
    set driver [get_pins $name]
    set net [get_nets -of_objects $driver]
    set cell [get_property [get_cells -of_objects $driver] ref_name]
  } else {
    set net [get_nets $name]
    set cell ""
  }
  if {[string match TIE* $cell] || [llength [get_pins -of_objects $net -filter "direction == input"]] == 0} {
    incr skipped
  } elseif {$section eq "whole"} {
    incr unannotated
  } else {
    incr partial
  }
}
judge unannotated_drivers $where $unannotated 0 [expr {$unannotated == 0}]
judge partly_annotated_drivers $where $partial 0 [expr {$partial == 0}]
puts "INFO unannotated drivers of ties or unloaded nets, left out: $skipped"

# PATHS
set paths $out/$where.paths.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $paths
report_parasitic_annotation -report_unannotated >> $paths

# CLOCK SKEW AND INSERTION DELAY
# Every mode counts its own clk_core sinks. Latency is taken midway between the early and the
# late arrival of the rising edge, which leaves the OCV derates out of the spread.
set limit_partition $::env(CHECK_SKEW_PARTITION)
set limit_hierarchy $::env(CHECK_SKEW_HIERARCHY)

set sinks {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} {
    continue
  }
  lappend sinks $pin register
}
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
if {[llength $srams] != 29} {
  error "expected 29 SRAMs, found [llength $srams]"
}
foreach sram $srams {
  lappend sinks [get_pins [get_full_name $sram]/clk] sram
}

# APB FLOPS
# The flops on the tree below u_apb_clkmux are traced through the netlist, so that their count
# does not rest on the mode's clocks. In shift every one must be a clk_core sink, in func and
# bist none. Scan lockup latches on that tree are no edge-triggered sinks and are left out.
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_pins [get_full_name $pin] 1
}
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latch_pins [get_full_name $pin] 1
}
set clock_mux [get_cells -hierarchical -filter "ref_name =~ AO22*" u_apb_clkmux*]
if {[llength $clock_mux] != 1} {
  error "expected one AO22 cell of u_apb_clkmux, found [llength $clock_mux]"
}
set apb_flops {}
set drivers [get_pins -of_objects $clock_mux -filter "direction == output"]
while {[llength $drivers]} {
  set drivers [lassign $drivers driver]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set name [get_full_name $load]
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
    } elseif {[dict exists $flop_pins $name]} {
      dict set apb_flops $name 1
    } elseif {![dict exists $latch_pins $name]} {
      error "$name ($master) on the tree below u_apb_clkmux"
    }
  }
}
if {![dict size $apb_flops]} {
  error "no flops found below u_apb_clkmux"
}

# The arrival properties take the earliest and latest of all clocks at a pin, so each sink
# must see clk_core alone. In func and bist the register query also returns the APB flops,
# which then see clk_apb alone.
set all {}
set named {}
set counts {}
foreach {pin kind} $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne "clk_core"} {
    if {"clk_core" in $clocks || $kind eq "sram"} {
      error "[get_full_name $pin] sees clocks {$clocks}"
    }
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set latency [expr {($early + $late) / 2.0}]
  set name [get_full_name $pin]
  lappend all $latency
  lappend named [list $latency $name]
  set group top
  if {[regexp {^(u_part\d)/} $name -> partition]} {
    set group $partition
    lappend with_srams($partition) $latency
    if {$kind eq "register"} {
      lappend inside($partition) $latency
    }
  }
  dict incr counts "$group $kind"
  if {[dict exists $apb_flops $name]} {
    dict incr counts apb
    lappend apb_latencies $latency
  }
}
set all [lsort -real $all]

# SINK COUNTS
foreach group [concat $partitions top] {
  set registers [expr {[dict exists $counts "$group register"] ? [dict get $counts "$group register"] : 0}]
  set memories [expr {[dict exists $counts "$group sram"] ? [dict get $counts "$group sram"] : 0}]
  set line "INFO sinks $where/$group registers $registers srams $memories"
  puts $line
  puts $figures $line
}
set apb [expr {[dict exists $counts apb] ? [dict get $counts apb] : 0}]
set expected [expr {$mode eq "shift" ? [dict size $apb_flops] : 0}]
set verdict [expr {$apb == $expected ? "PASS" : "FAIL"}]
set line "$verdict apb_sinks $where $apb expected $expected of [dict size $apb_flops] flops below u_apb_clkmux"
puts $line
puts $figures $line

set skews $out/$where.skew.rpt
report_clock_skew -digits 1 > $skews
report_clock_latency -clocks clk_core -digits 1 >> $skews
set named [lsort -real -index 0 $named]
set listing [open $skews a]
puts $listing "\nEarliest and latest sinks, latency midway between early and late (ps)"
foreach sink [concat [lrange $named 0 9] [lrange $named end-9 end]] {
  puts $listing [format "%8.1f %s" {*}$sink]
}
if {[info exists apb_latencies]} {
  set apb_latencies [lsort -real $apb_latencies]
  puts $listing [format "\nFlops below u_apb_clkmux: %d, latency %.1f to %.1f ps" [llength $apb_latencies] \
    [lindex $apb_latencies 0] [lindex $apb_latencies end]]
}
close $listing

foreach partition $partitions {
  set spread [lsort -real $inside($partition)]
  set skew [expr {[lindex $spread end] - [lindex $spread 0]}]
  judge skew_ps $where/$partition [format %.1f $skew] $limit_partition [expr {$skew <= $limit_partition}]
  set spread [lsort -real $with_srams($partition)]
  set line [format "INFO skew_with_srams_ps %s/%s %.1f" $where $partition [expr {[lindex $spread end] - [lindex $spread 0]}]]
  puts $line
  puts $figures $line
}
set skew [expr {[lindex $all end] - [lindex $all 0]}]
judge skew_ps $where/hierarchy [format %.1f $skew] $limit_hierarchy [expr {$skew <= $limit_hierarchy}]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set line [format "INFO insertion_ps %s/hierarchy min %.1f mean %.1f max %.1f sinks %d" $where \
  [lindex $all 0] $mean [lindex $all end] [llength $all]]
puts $line
puts $figures $line

# The figures file appears only when the session has come through.
close $figures
file rename -force $out/$where.figures.new $out/$where.figures
