# SCAN CHAINS BY LOCATION
# After the first global placement the scan flops are split into as many groups as there are
# chains, by cutting the set in two across its longer side again and again, so that each group is
# compact and the groups' sizes differ by one flop at most. At the top no group then spans a
# partition. Within a group the flops of each clock tree come together, and each tree's flops follow
# a snake over the group in bands of four rows. The largest tree, the core clock's own, both opens
# and ends each chain, with the other trees between its halves, so that a chain starts and ends in
# the domain of the clock that times its scan_in and scan_out ports: a chain that ended on the APB
# clock's flops crossed into clk_core at scan_out, and one that began on them had a crossing from
# scan_in with no bound (sign-off's crossings and constrained checks). A lockup latch, clocked by the launching flop's
# tree, stands wherever a chain passes from one tree to the next. Every chain ends in a lockup
# latch: a partition's own from the RTL (u_scan_lockup), and at the top one added beside the
# chain's last flop. The kit's scan flop drives QN only, so every flop inverts the shifted data.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {int(4 * 0.27 * $dbu)}]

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

# Entries are {root x y inst}.
proc bisect {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [bisect [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

proc snake_order {flops} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop root x y inst
    set stripe [expr {$y / $band}]
    lappend keyed [list $root $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
  }
  set sizes {}
  foreach entry $keyed {
    dict incr sizes [lindex $entry 0]
  }
  set trees {}
  foreach {root size} [lsort -stride 2 -index 1 -integer -decreasing $sizes] {
    set members [lsearch -all -inline -index 0 -exact $keyed $root]
    lappend trees [lsort -integer -index 1 [lsort -integer -index 2 $members]]
  }
  # The largest tree's snake is cut in two: its first half opens the chain and its second half
  # ends it, with the other trees' flops between them.
  set largest [lindex $trees 0]
  set half [expr {[llength $largest] / 2}]
  if {[llength $trees] == 1} {
    return $largest
  }
  set ordered [lrange $largest 0 [expr {$half - 1}]]
  foreach members [lreverse [lrange $trees 1 end]] {
    lappend ordered {*}$members
  }
  lappend ordered {*}[lrange $largest $half end]
  return $ordered
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list [clock_root $inst] $x $y $inst]
}
set groups [bisect $flops $::scan_chains]

# CHAINS
set count [llength $flops]
set chains $::scan_chains
set report [open $::build/scan_chains.rpt w]
puts $report "flops $count chains $chains"
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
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
  foreach entry [snake_order [lindex $groups $chain]] {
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

  # Chain end: the partition's lockup latch from the RTL, or at the top a new one at the scan_out
  # pin, in place of the port's tie. The port then sees the chain change only on the falling edge.
  # The latch stands at the pin, so the long wire from the chain's last flop has the whole shift
  # cycle and the half cycle from the latch to the pin holds only a short one: placed beside the
  # last flop, the latch missed the shift budget at scan_out by 250 ps in flat timing.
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
    set pin_box [$scan_out getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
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
