# CORE GRID
# The cell rails and the M5 and M6 straps follow the partitions' own grid. M7 runs over the
# partitions and meets their M6 supply pins. M8 and M9 carry the bumps' current in a mesh.
# Sign-off's analysis feeds each partition pin at its midpoint, so each partition's whole
# current enters the top's grid along one line at the pins' midline, and the grid is drawn
# around that line (doc/plan.rst, "Power grid"):
# - a VSS strap on M7 over the midline with a VDD strap 0.16 um to each side of it
# - M8 at the partitions' 5.4 um pin pitch, each pin in the 1 um gap between the two straps of
#   its row and 0.31 um from the edge of its own rail's strap, so that the current climbs from
#   the pin to M8 without running along M7
# - M9 at 6.104 um, 23 pitches to the partitions' 140.4 um, with a VDD strap over each midline
# 1.7 um straps are the widest that leave M8 the 1 um that its deck asks between edges of wide
# metal at that pitch, and M9 keeps 2 um, the kit's widest.
define_pdn_grid -name core -voltage_domains CORE -pins M9
cell_rails core
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set pin_x {}
set pin_y {}
foreach net {VSS VDD} {
  foreach mpin [[[[ord::get_db] findMaster csx_part] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      lappend pin_x [$box xMin] [$box xMax]
      dict lappend pin_y $net [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
}
set midline [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2.0 / $dbu}]
set first_part [lindex [macros_of csx_part] 0]
set first_x [expr {double([lindex [$first_part getOrigin] 0]) / $dbu}]
set first_y [expr {double([lindex [$first_part getOrigin] 1]) / $dbu}]

set m8_width 1.7
set m8_pitch 5.4
set gap_centre [expr {$first_y + ([lindex [dict get $pin_y VSS] 0] + [lindex [dict get $pin_y VDD] 0]) / 2}]
set m8_offset [expr {fmod($gap_centre - $m8_width / 2 - 0.5 - $core_y, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset [format %.3f $m8_offset] -starts_with GROUND

set m9_pitch 6.104
set m9_offset [expr {fmod($first_x + $midline - $m9_pitch / 2 - $core_x, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$m9_pitch / 2 - 2.0}] -pitch $m9_pitch -offset [format %.3f $m9_offset] -starts_with GROUND
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# One grid for each partition, since 140.4 um is not a whole number of M7 grid steps (0.032 um):
# with one grid for all four, one strap beside u_part2's midline was snapped too close and left
# out. The midline straps are placed on that grid, and the 10.8 um pairs of the rest stand
# 5.4 um to each side of them. Each midline strap has a pitch of its own, longer than the
# partition, because the grid builder keeps only one of two stripe sets of a layer and pitch.
set m7_width 0.544
set m7_gap 0.16
foreach inst [macros_of csx_part] {
  set name [$inst getName]
  set x [expr {double([lindex [$inst getOrigin] 0]) / $dbu}]
  set left [expr {0.032 * round(($x + $midline - $m7_width / 2) / 0.032)}]
  set centre [expr {$left + $m7_width / 2 - $x}]
  set side [expr {$m7_width + $m7_gap}]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances "^$name\$" -halo {0.0 0.0 0.0 0.0}
  add_pdn_stripe -grid $name -layer M7 -width $m7_width -pitch 200 -offset [format %.3f $centre] -nets VSS
  add_pdn_stripe -grid $name -layer M7 -width $m7_width -pitch 201 -offset [format %.3f [expr {$centre - $side}]] -nets VDD
  add_pdn_stripe -grid $name -layer M7 -width $m7_width -pitch 202 -offset [format %.3f [expr {$centre + $side}]] -nets VDD
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 \
    -offset [format %.3f [expr {fmod($centre + 5.4 - 0.816, 10.8)}]] -starts_with GROUND -snap_to_grid
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
}

# SRAMS
# Over each 256x128 SRAM, M5 meets every M4 supply pin and M6 runs at a quarter of the core pitch,
# in place of the core's M6 there, so that each M7 strap over the macro takes its current through
# several vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.2
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# DIRECTORY SRAM
# The 64x28 SRAM is 6 um high, and sign-off gives it 4.9 mW, ten times the power density of a
# 256x128. Under the SRAM grid above it met one M7 strap and one M7-M8 via of each supply, and
# sign-off read 1.97% (VDD) and 1.92% (VSS) of drop at the macro. Its own grid has M5 and M6 at
# about twice that density and M7 straps at 2.4 um in place of the core's, which land on the
# M8 strap of each supply that crosses a macro of this height wherever it stands: 1.28% and 1.38%.
define_pdn_grid -name directory -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid directory -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.25
add_pdn_stripe -grid directory -layer M6 -width 0.288 -spacing 0.096 -pitch 0.8 -offset 0.2
add_pdn_stripe -grid directory -layer M7 -width 0.544 -spacing 0.544 -pitch 2.4 -offset 0.6 -snap_to_grid
add_pdn_connect -grid directory -layers {M4 M5}
add_pdn_connect -grid directory -layers {M5 M6}
add_pdn_connect -grid directory -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid directory -layers {M7 M8}
