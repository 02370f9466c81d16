# PARTITIONS
# All four copies are placed R0, so their pins keep one order along the strips.
set strip [expr {($core_height - $part_height) / 2}]
set part_y [expr {$margin + $strip}]
set row_x [expr {$margin + ($core_width - 4 * $part_width - 3 * $gap) / 2}]
foreach inst [macros_of csx_part] {
  if {![regexp {u_part(\d)} [$inst getName] -> index]} {
    error "cannot tell the partition number of [$inst getName]"
  }
  set part_x($index) [expr {$row_x + $index * ($part_width + $gap)}]
  fix_macro $inst $part_x($index) $part_y R0
}

# The channels between partitions have no rows; blockages keep global placement out of them.
for {set index 0} {$index < 3} {incr index} {
  set left [expr {$part_x($index) + $part_width}]
  create_blockage -region [list $left $part_y [expr {$left + $gap}] [expr {$part_y + $part_height}]]
}

# FRAME BUFFERS
# The transmit buffer stands in the north-east corner beside the tx_ pins. The receive buffer
# stands halfway up the west cap: in the north-west corner it narrowed the way from the input
# stage into the north strip, where the channel broadcast turns east, to two 9 um lanes, and global
# routing overflowed there. The channel input pins stand above it. Each pair faces an 8 um channel
# (MY and R0), as in the partitions.
lassign [master_size fakeram_256x128] sram_width sram_height
set channel 8.0
set north_y [expr {$margin + $core_height - $sram_height - $macro_halo_y}]
set rx_y [expr {$margin + 10 * $row * round(($core_height - $sram_height) / 2 / (10 * $row))}]
set rx_top [expr {$rx_y + $sram_height + $macro_halo_y}]
set west_x [expr {$margin + ($row_x - $margin - 2 * $sram_width - $channel) / 2}]
set east_x [expr {$part_x(3) + $part_width + ($margin + $core_width - $part_x(3) - $part_width - 2 * $sram_width - $channel) / 2}]
foreach inst [macros_of fakeram_256x128] {
  if {![regexp {(rx|tx)buf(\d)} [$inst getName] -> kind index]} {
    error "cannot tell the frame buffer of [$inst getName]"
  }
  set x [expr {$kind eq "rx" ? $west_x : $east_x}]
  set buffer_y [expr {$kind eq "rx" ? $rx_y : $north_y}]
  if {$index == 0} {
    fix_macro $inst $x $buffer_y MY
    create_blockage -region [list [expr {$x + $sram_width}] [expr {$buffer_y - $macro_halo_y}] \
      [expr {$x + $sram_width + $channel}] [expr {$buffer_y + $sram_height}]]
  } else {
    fix_macro $inst [expr {$x + $sram_width + $channel}] $buffer_y R0
  }
}

# DIRECTORY
# The directory serves the parser (west), the packer (east) and APB (south), so it stands in the
# south strip under the middle of the row, pins facing west.
lassign [master_size fakeram7_64x28] directory_width directory_height
set directory [macros_of fakeram7_64x28]
fix_macro [lindex $directory 0] [expr {$margin + $core_width / 2 - $directory_width / 2}] \
  [expr {$margin + ($strip - $directory_height) / 2}] R0
