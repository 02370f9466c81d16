# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# test_mode is 1 in scan, which holds the SRAMs' ce and we low
set_case_analysis 1 [get_ports test_mode]
# bist_mode is 0 outside memory BIST
set_case_analysis 0 [get_ports bist_mode]
# scan_en is left free: the shift paths (scan_en = 1) and the capture paths (scan_en = 0)
# are both timed at the scan clock, with hold on each.

# PORT ENVIRONMENT
set_load 4 [all_outputs]

# Timing views are written without the driving cell, which would otherwise enter every arc of the view.
if {![info exists ::csx_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
# The shift clock is slow, so every port simply gets 40% of its period outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# compute ports
set compute_in [get_ports {cin_valid cin_data* cout_credit rin_valid rin_data* rin_addr*}]
set compute_out [get_ports {cin_credit cout_valid cout_data* rin_credit}]
set_input_delay {*}$core -max 4000 $compute_in
set_input_delay {*}$core -min 20 $compute_in
set_output_delay {*}$core -max 4000 $compute_out
set_output_delay {*}$core -min -20 $compute_out

# read port
set read_in [get_ports {rd_valid rd_index*}]
set read_out [get_ports {rd_data* wr_urgent}]
set_input_delay {*}$core -max 4000 $read_in
set_input_delay {*}$core -min 20 $read_in
set_output_delay {*}$core -max 4000 $read_out
set_output_delay {*}$core -min -20 $read_out

# control and BIST
set control_in [get_ports {rst_n part_id* test_mode bist_mode bist_start}]
set control_out [get_ports {bist_done bist_fail*}]
set_input_delay {*}$core -max 4000 $control_in
set_input_delay {*}$core -min 20 $control_in
set_output_delay {*}$core -max 4000 $control_out
set_output_delay {*}$core -min -20 $control_out

# scan
set_input_delay {*}$core -max 4000 [get_ports {scan_en scan_in*}]
# The top drives scan_in straight from its pins, with no register of its own in between, so the
# partition meets hold from a minimum of 0; at 20 ps, flat timing of the top missed it by 16 ps.
set_input_delay {*}$core -min 20 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min -20 [get_ports scan_out*]
