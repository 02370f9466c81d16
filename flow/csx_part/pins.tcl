# NORTH EDGE
# Compute ports face the top's north strip: channel input from the west, reconstruction input
# from the parser in the middle, compressed tones towards the packer in the east.
set north_split1 [expr {0.60 * $die_width}]
set north_split2 [expr {0.78 * $die_width}]
pin_group {cin_data*} top 1 [expr {$north_split1 - 1}]
set_io_pin_constraint -pin_names [get_ports {cin_valid cin_credit}] -region top:1-$north_split1
pin_group {rin_data*} top $north_split1 $north_split2
set_io_pin_constraint -pin_names [get_ports {rin_valid rin_addr* rin_credit}] -region top:$north_split1-$north_split2
pin_group {cout_data*} top $north_split2 [expr {$die_width - 1}]
set_io_pin_constraint -pin_names [get_ports {cout_valid cout_credit}] -region top:$north_split2-[expr {$die_width - 1}]

# SOUTH EDGE
# Each 128-bit slice of rd_data leaves under the channel of its SRAM pair. The read request and
# the clock enter at the middle pair, and the test and BIST controls use the stretches between.
for {set slice 0} {$slice < 3} {incr slice} {
  set low [expr {128 * $slice}]
  set names {}
  for {set bit $low} {$bit < $low + 128} {incr bit} {
    lappend names "rd_data\[$bit\]"
  }
  set_io_pin_constraint -group -order -pin_names $names \
    -region bottom:[expr {$channel_center($slice) - 10}]-[expr {$channel_center($slice) + 10}]
}
set middle $channel_center(1)
set_io_pin_constraint -pin_names [get_ports {rd_valid rd_index* wr_urgent}] \
  -region bottom:[expr {$middle - 20}]-[expr {$middle - 10}]
set_io_pin_constraint -pin_names [get_ports {clk_core rst_n part_id* test_mode bist_mode}] \
  -region bottom:[expr {$middle + 10}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names [get_ports {bist_start bist_done bist_fail* scan_en}] \
  -region bottom:[expr {$channel_center(0) + 10}]-[expr {$middle - 20}]
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] \
  -region bottom:[expr {$middle + 20}]-[expr {$channel_center(2) - 10}]

place_pins -hor_layers M4 -ver_layers M5
