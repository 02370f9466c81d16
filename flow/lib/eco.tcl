source flow/lib/setup.tcl
source flow/lib/ports.tcl
set ::clock_tree_built 1
read_stage route
set_dont_use $::env(FLOW_DONT_USE)
set_propagated_clock [all_clocks]

# ROUTED REPAIR
# The last misses on the routed database are taken in rounds for any gain, each routed and
# extracted again: up to four rounds with 20% of the slew and load limits in hand. The setup and
# hold margins are the level's own.
flow_routed_repair $eco_setup_margin $eco_hold_margin 20 4 1 $platform/rcx_patterns.rules

# INPUT PORT HOLD
# At the input port registers, which sit on a leaf about 22 ps after the mean at SS and at FF,
# sign-off reads the clock 9 ps later than the flow's timer at both corners (its delay on the
# long clock nets runs about 10% above the flow's). So it read hold at FF 9.2 ps below the flow
# and missed by 3.3 ps, and read setup at SS 8.6 ps above it. A margin of 12 ps for the whole
# repair changed nothing there: its round was undone for the total slack that its 1,153 other
# buffers cost. Here each input port register whose hold at FF stays under the level's floor is
# first swapped to the SLVT twin of its flop, of the same size and pins, so that no wire moves:
# it asks less hold and less setup. Where hold is still short, the port's data gets one SLVT
# buffer if setup at SS can pay for it, and only the changed nets are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set short {}
foreach pair [input_port_registers $block 8] {
  lassign $pair target register
  set d [register_d_pin $register]
  if {$d ne "" && [get_property $d slack_min] < $eco_port_hold_floor} {
    lappend short [list $target $register $d]
  }
}
set swapped 0
foreach item $short {
  set register [lindex $item 1]
  set master [[$register getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_SL} twin]} {
    replace_cell [get_cells [$register getName]] $twin
    incr swapped
  }
}
puts "input port hold: $swapped registers swapped to SLVT"
set chosen {}
foreach item $short {
  lassign $item target register d
  set hold [get_property $d slack_min]
  set setup [get_property $d slack_max]
  if {$hold >= $eco_port_hold_floor} {
    continue
  }
  if {$setup < $eco_port_setup_floor} {
    puts "input port hold: [$register getName] hold [format %.1f $hold] ps kept, setup [format %.1f $setup] ps"
    continue
  }
  puts "input port hold: [$register getName] hold [format %.1f $hold] ps, setup [format %.1f $setup] ps, one buffer"
  lappend chosen [$target getName]
}
if {[llength $chosen]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set count 0
  foreach name $chosen {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [sta::find_net $name] \
      -buffer_name eco_port_hold -net_name eco_port_hold_net]
    set_dont_touch $buffer
    incr count
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach name $chosen {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt \
    -bottom_routing_layer $route_bottom -top_routing_layer $route_top -verbose 1
  puts "input port hold buffers: $count"
}
# INPUT PORT SETUP
# The port budgets count from the register nearest the mean clock arrival. The flow takes one such
# register for both corners and sign-off one for each corner (reference_offsets), and on the top's
# input ports sign-off also read setup about 13 ps below the flow and hold about 4 ps above it.
# Where the worst path from an input port keeps less setup at SS than the level's floor while
# hold at FF through the port keeps the hold floor, the RVT cells along that path are swapped to
# their SLVT twins of the same size and pins, one at a time from the port on, so that no wire
# moves. A swap that takes hold through the cell under the floor is undone.
if {[info exists eco_port_swap_floors]} {
  lassign $eco_port_swap_floors swap_setup_floor swap_hold_floor
  set offsets [reference_offsets $eco_port_swap_clock]
  set setup_offset [expr {min(0.0, [dict get $offsets SS])}]
  set hold_offset [expr {max(0.0, [dict get $offsets FF])}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set swapped_cells 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL" ||
        [$bterm getName] in $clock_ports} {
      continue
    }
    set port [get_ports [$bterm getName]]
    set count 0
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {$swap_setup_floor - $setup_offset}]] {
      set endpoint [get_property $path endpoint]
      set setup [expr {[get_property $endpoint slack_max] + $setup_offset}]
      if {$setup >= $swap_setup_floor} {
        continue
      }
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_property $pin instance]
        set master [get_property $cell ref_name]
        if {[string match *_ASAP7_75t_R $master] && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
          lappend cells [list $cell $master $pin]
        }
      }
      foreach item $cells {
        lassign $item cell master pin
        regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_SL} twin
        replace_cell $cell $twin
        if {[get_property $pin slack_min] - $hold_offset < $swap_hold_floor} {
          replace_cell $cell $master
          continue
        }
        incr count
        set setup [expr {[get_property $endpoint slack_max] + $setup_offset}]
        if {$setup >= $swap_setup_floor} {
          break
        }
      }

      # Then the register itself, whose SLVT twin asks less setup, where hold at its input and
      # through its output keeps the floor.
      set register [get_property $endpoint instance]
      set master [get_property $register ref_name]
      if {$setup < $swap_setup_floor && [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_SL} twin]} {
        replace_cell $register $twin
        set held 1
        foreach pin [get_pins -of_objects $register] {
          set slack [get_property $pin slack_min]
          if {$slack ne "" && $slack < 1e30 && $slack - $hold_offset < $swap_hold_floor} {
            set held 0
          }
        }
        if {$held} {
          incr count
        } else {
          replace_cell $register $master
        }
      }
    }
    if {$count} {
      puts "input port setup: [$bterm getName], $count cells swapped"
    }
    incr swapped_cells $count
  }
  puts "input port setup: $swapped_cells cells swapped to SLVT"
}

write_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage eco
