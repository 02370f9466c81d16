# SCAN CHAINS BY LOCATION
# The scan flops are ordered along a snake over the core, in bands of four rows, after the first
# global placement, and the order is cut into chains of equal length. At the top the flops of each
# clock tree come together, and a lockup latch, clocked by the launching flop's tree, stands
# wherever a chain passes from one tree to the next. Every chain ends in a lockup latch: a
# partition's own from the RTL (u_scan_lockup), and at the top one added beside the scan_out pin.
# The kit's scan flop drives QN only, so every flop inverts the shifted data.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {4 * 0.27 * $dbu}]
set core_box [$block getCoreArea]

# Where a flop's clock comes from: a port, or the cell that drives its clock net.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no clock driver for [$inst getName]"
}

proc connect_new {iterm name} {
  global block
  set net [odb::dbNet_create $block $name]
  $iterm connect $net
  return $net
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  lassign [$inst getLocation] x y
  set stripe [expr {int($y / $band)}]
  set along [expr {$stripe % 2 ? -$x : $x}]
  lappend flops [list $root $stripe $along $inst]
  dict incr tree_size $root
}

# The largest tree comes first, so that each smaller one lies within as few chains as possible.
set trees [lsort -command {apply {{a b} {
  global tree_size
  expr {[dict get $tree_size $b] - [dict get $tree_size $a]}
}}} [dict keys $tree_size]]
set ordered {}
foreach root $trees {
  set members [lsearch -all -inline -index 0 -exact $flops $root]
  set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
  lappend ordered {*}$members
}

# CHAINS
set count [llength $ordered]
set chains $::scan_chains
set report [open $::build/scan_chains.rpt w]
puts $report "flops $count chains $chains"
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set scan_in [$block findBTerm "scan_in\[[expr {$chain + $::scan_port_offset}]\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $net
  }

  set previous ""
  set length 0
  set inversions 0
  set members {}
  foreach entry [lrange $ordered $first $last] {
    lassign $entry root stripe along inst
    if {$previous ne "" && $root ne $previous_root} {
      # Lockup latch between two clock trees, beside the launching flop.
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_${chain}_$lockups]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set net [connect_new [$latch findITerm Q] scan_lockup_net_${chain}_$lockups]
      lappend members [$latch getName]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [connect_new [$inst findITerm QN] scan_net_[$inst getId]]
    }
    lappend members [$inst getName]
    set previous $inst
    set previous_root $root
    incr length
    incr inversions
  }

  # Chain end: the partition's lockup latch from the RTL, or at the top a new one beside the
  # scan_out pin, which leaves its tie. Either way the last flop has half a cycle to reach the latch,
  # and the port sees the latch open only on the falling edge.
  set scan_out [$block findBTerm "scan_out\[[expr {$chain + $::scan_port_offset}]\]"]
  set end_latch [$block findInst "u_scan_lockup\[$chain\].u_cell"]
  if {$end_latch ne "NULL"} {
    set tie [[$end_latch findITerm D] getNet]
    [$end_latch findITerm D] disconnect
  } else {
    set tie [$scan_out getNet]
    $scan_out disconnect
    set end_latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_end_$chain]
    [$end_latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
    set pin [$scan_out getBBox]
    set x [expr {min(max([$pin xMin], [$core_box xMin]), [$core_box xMax] - [[$end_latch getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core_box yMin]), [$core_box yMax] - [[$end_latch getMaster] getHeight])}]
    $end_latch setLocation $x $y
    $end_latch setPlacementStatus PLACED
    $scan_out connect [connect_new [$end_latch findITerm Q] scan_out_net_$chain]
    incr lockups
  }
  [$end_latch findITerm D] connect $net
  lappend members [$end_latch getName]

  # A tie cell left without loads is removed with its net.
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie
    }
  }
  puts $report "chain $chain in [$scan_in getName] out [$scan_out getName] length $length inversions $inversions"
  puts $report "  [join $members "\n  "]"
}
puts $report "lockups_added $lockups"
close $report
puts "scan chains stitched: $chains chains over $count flops, $lockups lockup latches added"
