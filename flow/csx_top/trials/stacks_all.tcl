# Trial: the core grid's via stacks from the rails to M5 (V2 to V4) are taken away in the strips
# above and below the partitions (y under 38.88 or over 273.24 um), on every M5 strap pair, or on
# every second one where stack_every is 2 (stacks_half.tcl).
set every [expr {[info exists stack_every] ? $stack_every : 1}]
set block [ord::get_db_block]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    set doomed {}
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {![regexp {^VIA(23|34|45)} [$via getName]]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y > 38880 && $y < 273240} {
        continue
      }
      if {[expr {int(floor(($x - 300) / 5400.0))}] % $every == 0} {
        lappend doomed $box
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "trial: $removed via stacks taken away"
