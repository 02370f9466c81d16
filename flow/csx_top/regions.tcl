# UNIT REGIONS
# Each unit is kept where its data goes: the receive side in the west cap beside the rx_ pins and
# the receive buffers, the transmit and read side in the east cap, and control in the south strip,
# which runs under the west cap and the first two partitions. The regions are inclusive, so buffers and the logic
# between units may still go anywhere, but never into the channels between partitions.
set west_units {u_input u_parser u_top_bist.u_march_rx}
set east_units {u_packer u_readport u_top_bist.u_march_tx}
set south_units {u_directory u_apb u_regs u_tap u_reset u_top_bist u_sync_test_mode u_sync_bist_mode u_apb_clkmux}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_top [expr {$part_y - $macro_halo_y}]
set region_box(west) [list $margin $strip_top [expr {$row_x - $gap / 2}] [expr {$margin + $core_height}]]
set region_box(east) [list [expr {$part_x(3) + $part_width + $gap / 2}] $strip_top \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
# The south strip reaches from the west edge, under the APB and TAP pins, to just past the
# directory in the middle, so that control logic does not spread along the whole edge.
set region_box(south) [list $margin $margin [expr {$margin + $core_width / 2 + 40}] $strip_top]

# A unit is named by the longest prefix that matches; a cell without one (most of the logic after
# flat synthesis) joins the unit that all its named neighbours belong to, over a few passes.
proc unit_of {name} {
  global west_units east_units south_units
  set found ""
  foreach side {west east south} {
    foreach unit [set ${side}_units] {
      if {[string match $unit.* $name] && [string length $unit] > [string length [lindex $found 1]]} {
        set found [list $side $unit]
      }
    }
  }
  return [lindex $found 0]
}

set block [ord::get_db_block]
set unlabeled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set side [unit_of [$inst getName]]
  if {$side ne ""} {
    set side_of($inst) $side
  } else {
    lappend unlabeled $inst
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
  set still {}
  set labeled {}
  foreach inst $unlabeled {
    set sides {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[info exists side_of($neighbour)] && $side_of($neighbour) ni $sides} {
          lappend sides $side_of($neighbour)
        }
      }
    }
    if {[llength $sides] == 1} {
      lappend labeled $inst [lindex $sides 0]
    } else {
      lappend still $inst
    }
  }
  foreach {inst side} $labeled {
    set side_of($inst) $side
  }
  set unlabeled $still
}

foreach side {west east south} {
  set region [odb::dbRegion_create $block $side]
  $region setRegionType INCLUSIVE
  lassign $region_box($side) x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group($side) [odb::dbGroup_create $region $side]
  set area($side) 0.0
}
foreach {inst side} [array get side_of] {
  $group($side) addInst $inst
  set master [$inst getMaster]
  set area($side) [expr {$area($side) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach side {west east south} {
  lassign $region_box($side) x0 y0 x1 y1
  puts [format "region %s: %.0f um2 of cells in %.0f um2" $side $area($side) [expr {($x1 - $x0) * ($y1 - $y0)}]]
}
puts "cells outside the regions: [llength $unlabeled]"
