# SRAM PAIRS
# Pair p holds SRAM p of bank 0 (mirrored, pins east) and SRAM p of bank 1 (pins west), so that
# both halves of word slice p leave their pins into one channel, above the bank select for that
# slice in the band below.
set srams [macros_of fakeram_256x128]
if {[llength $srams] != 6} {
  error "expected six fakeram_256x128, found [llength $srams]"
}
foreach inst $srams {
  if {![regexp {bank(\d)_sram(\d)} [$inst getName] -> bank slice]} {
    error "cannot tell bank and slice of [$inst getName]"
  }
  set sram($bank,$slice) $inst
}

set row_x [expr {$margin + ($core_width - $sram_row_width) / 2}]
set row_y [expr {$margin + $band + $macro_halo_y}]
set pair_width [expr {2 * $sram_width + $channel}]
for {set slice 0} {$slice < 3} {incr slice} {
  set x [expr {$row_x + $slice * $pair_width}]
  fix_macro $sram(0,$slice) $x $row_y MY
  fix_macro $sram(1,$slice) [expr {$x + $sram_width + $channel}] $row_y R0
  set channel_center($slice) [expr {$x + $sram_width + $channel / 2}]

  # The channel has no rows; a blockage keeps global placement from crowding cells into it.
  create_blockage -region [list \
    [expr {$x + $sram_width}] [expr {$row_y - $macro_halo_y}] \
    [expr {$x + $sram_width + $channel}] [expr {$row_y + $sram_height + $macro_halo_y}]]
}
