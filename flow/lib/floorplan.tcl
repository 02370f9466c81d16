source flow/lib/setup.tcl
read_netlist $build/synth.v

# MACRO AND PIN HELPERS
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc fix_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

# Bus bits go in index order along an edge stretch, so that the same bit lines up from level to level.
proc pin_group {pattern edge from to} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  set names [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]} $a -> i
    regexp {\[(\d+)\]} $b -> j
    if {![info exists i]} { set i -1 }
    if {![info exists j]} { set j -1 }
    expr {$i - $j}
  }}} $names]
  set_io_pin_constraint -group -order -pin_names $names -region $edge:$from-$to
}

# OUTLINE, MACROS AND PINS
source flow/$level/floorplan.tcl
source $platform/openRoad/make_tracks.tcl
source flow/$level/settings.tcl
source flow/$level/macros.tcl

# ROWS AND TAPS
# Taps stand at most 25 um apart, inside the 30 um limit of the kit. Row pieces under 2 um
# beside the macros are dropped, since they would get no tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y \
  -row_min_width 2.0

source flow/$level/pins.tcl
source flow/lib/scan.tcl

# Unit regions, where a level has them and FLOW_REGIONS asks for them, come after the scan swap,
# which makes the flops anew. They are off by default: at the top they cost timing so far.
if {$::env(FLOW_REGIONS) && [file exists flow/$level/regions.tcl]} {
  source flow/$level/regions.tcl
}

# POWER GRID
source flow/lib/pdn.tcl
source flow/$level/pdn.tcl
pdngen

write_stage floorplan
report_design_area > $build/floorplan.rpt
