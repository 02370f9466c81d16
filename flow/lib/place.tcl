source flow/lib/setup.tcl
read_stage floorplan
set_dont_use $::env(FLOW_DONT_USE)

# PORT REGISTERS
# Every port is registered next to its pin. The register that a port reaches through a chain of
# single-fanout gates (buffers, or the hold mux of an enabled register) is held at the core edge
# beside its pin during global placement, then freed for legalization. Clock ports and ports that
# fan out or reach a macro first are left alone.
proc port_register {net direction depth} {
  if {$depth > 4} {
    return ""
  }
  set next {}
  foreach iterm [$net getITerms] {
    if {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    return ""
  }
  set inst [[lindex $next 0] getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  if {[$master isSequential]} {
    return $inst
  }
  foreach iterm [$inst getITerms] {
    set follow [expr {$direction eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
    if {$follow && [$iterm getNet] ne "NULL"} {
      return [port_register [$iterm getNet] $direction [expr {$depth + 1}]]
    }
  }
  return ""
}

# Each register takes the free spot nearest its pin, filling rows inward from the core edge.
proc hold_near {inst x y inward} {
  global occupied core_box row_height
  set width [[$inst getMaster] getWidth]
  set base [expr {int(($y - [$core_box yMin]) / $row_height)}]
  for {set step 0} {$step < 40} {incr step} {
    set row [expr {$base + $inward * $step}]
    set row_y [expr {[$core_box yMin] + $row * $row_height}]
    if {$row_y < [$core_box yMin] || $row_y + $row_height > [$core_box yMax]} {
      break
    }
    foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
      set left [expr {$x + $shift * $width}]
      if {$left < [$core_box xMin] || $left + $width > [$core_box xMax]} {
        continue
      }
      set free 1
      foreach {from to} [expr {[info exists occupied($row)] ? $occupied($row) : {}}] {
        if {$left < $to && $left + $width > $from} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend occupied($row) $left [expr {$left + $width}]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        return 1
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set core_box [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set held {}
set held_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set inst [port_register $net [$bterm getIoType] 0]
  if {$inst eq "" || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core_box xMin]), [$core_box xMax] - 1)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core_box yMin]), [$core_box yMax] - 1)}]
  set inward [expr {$y > ([$core_box yMin] + [$core_box yMax]) / 2 ? -1 : 1}]
  if {[hold_near $inst $x $y $inward]} {
    lappend held $inst
    if {[$bterm getIoType] eq "INPUT"} {
      lappend held_inputs $inst
    }
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
  }
}
puts "port registers held at their pins: [llength $held]"

# Registers that a level places by design, where it has any.
if {[file exists flow/$::level/guides.tcl]} {
  source flow/$::level/guides.tcl
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(FLOW_DENSITY)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# Input port registers keep free sites on their right through this session's legalization. Their
# clocks come late at the core edge, so hold repair at the tree stage, where no padding is set,
# puts a buffer ahead of many of them, and had found the rows there packed with their neighbours.
if {$port_hold_room > 0} {
  set padded {}
  foreach inst $held_inputs {
    lappend padded [sta::find_instance [$inst getName]]
  }
  set_placement_padding -instances $padded -right $port_hold_room
}
write_stage global_place
report_stage global_place

# SCAN CHAINS
source flow/lib/stitch.tcl

# PORT BUFFERS AND REPAIR
# Global placement leaves some drivers of SRAM pins over the macros' edges, where no row lies, so
# the cells are legalized first and repair sees the wires they will really drive. Every switching
# port then gets a buffer of its own next to its pin.
detailed_placement
estimate_parasitics -placement
buffer_ports

# buffer_ports leaves out the inputs under case analysis (test_mode, bist_mode, scan_en), which
# still switch between modes, so each gets its buffer here, at its pin.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core_box xMin]), [$core_box xMax] - 1) / double($dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core_box yMin]), [$core_box yMax] - 1) / double($dbu)}]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_buffer_[$bterm getName] -net_name port_net_[$bterm getName]
  puts "port buffer added at [$bterm getName]"
}
repair_design -max_wire_length $::repair_wire_length
write_stage repair_design
report_stage repair_design

# TIMING REPAIR
# Setup is repaired with 10 ps in hand for the clock tree. The utilization cap keeps room in the
# rows for the tree and hold buffers.
repair_timing -setup -setup_margin 10 -skip_buffer_removal -max_utilization 75
repair_design -max_wire_length $::repair_wire_length

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement
write_stage place
report_stage place
