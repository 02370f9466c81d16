# CLOCK
create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macro has a typical view only, so its delays get twice the cells' derate, and its
# setup checks as well.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# test_mode is 0 outside scan
set_case_analysis 0 [get_ports test_mode]
# bist_mode is 1 in memory BIST and selects the BIST ports of the SRAM wrappers
set_case_analysis 1 [get_ports bist_mode]
# scan_en is 0 outside shift
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_load 4 [all_outputs]

# Timing views are written without the driving cell, which would otherwise enter every arc of the view.
if {![info exists ::csx_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
# Every port is registered next to its pin, so the top's wire gets 560 ps in and 540 ps out.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# compute ports
set compute_in [get_ports {cin_valid cin_data* cout_credit rin_valid rin_data* rin_addr*}]
set compute_out [get_ports {cin_credit cout_valid cout_data* rin_credit}]
set_input_delay {*}$core -max 560 $compute_in
set_input_delay {*}$core -min 20 $compute_in
set_output_delay {*}$core -max 540 $compute_out
set_output_delay {*}$core -min -20 $compute_out

# read port
set read_in [get_ports {rd_valid rd_index*}]
set read_out [get_ports {rd_data* wr_urgent}]
set_input_delay {*}$core -max 560 $read_in
set_input_delay {*}$core -min 20 $read_in
set_output_delay {*}$core -max 540 $read_out
set_output_delay {*}$core -min -20 $read_out

# control and BIST
set control_in [get_ports {rst_n part_id* test_mode bist_mode bist_start}]
set control_out [get_ports {bist_done bist_fail*}]
set_input_delay {*}$core -max 560 $control_in
set_input_delay {*}$core -min 20 $control_in
set_output_delay {*}$core -max 540 $control_out
set_output_delay {*}$core -min -20 $control_out

# scan
# Scan data moves only in shift, but the chain ends in a lockup latch that opens on the falling
# edge, so scan_out keeps a short budget here (150 ps) rather than a false path.
set_input_delay {*}$core -max 560 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 20 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 150 [get_ports scan_out*]
set_output_delay {*}$core -min -20 [get_ports scan_out*]
# The scan flops see SI only while scan_en is 1, and scan_en is held at 0 in this mode, so the
# scan_in ports reach no register state here. The equivalence proof with scan_en at 0 shows the
# netlist equal to the RTL, which reads no scan_in.
set_false_path -from [get_ports scan_in*]
