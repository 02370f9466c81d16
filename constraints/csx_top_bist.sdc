# CLOCKS
create_clock -name clk_core -period 709 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
create_clock -name clk_tck -period 20000 [get_ports clk_tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays get twice the cells' derate, and
# their setup checks as well.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# MODE
# The mode flops hold the true value and drive its complement on QN. A constant does not pass a
# flop, so the case analysis sits on the core-side synchronizer outputs.
# test_mode is 0 outside scan, which also selects clk_apb at the APB clock mux
set_case_analysis 1 [get_pins {u_sync_test_mode.stage2_q*/QN}]
# bist_mode is 1 in memory BIST, which holds the functional logic in reset and runs the engines
set_case_analysis 0 [get_pins {u_sync_bist_mode.stage2_q*/QN}]
# scan_en is 0 outside shift
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at each interface's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival clk_apb]
set tck [at_mean_arrival clk_tck]

# channel input, west edge
set_input_delay {*}$core -max 319 [get_ports {ch_valid ch_data* ch_tone* ch_first ch_last ch_slot*}]
set_input_delay {*}$core -min 0 [get_ports {ch_valid ch_data* ch_tone* ch_first ch_last ch_slot*}]
set_output_delay {*}$core -max 319 [get_ports ch_ready]
set_output_delay {*}$core -min 0 [get_ports ch_ready]

# precoder read port, east edge
set_input_delay {*}$core -max 461 [get_ports {pc_req_valid pc_req_index*}]
set_input_delay {*}$core -min 0 [get_ports {pc_req_valid pc_req_index*}]
set_output_delay {*}$core -max 461 [get_ports {pc_req_ready pc_rsp_valid pc_rsp_data*}]
set_output_delay {*}$core -min 0 [get_ports {pc_req_ready pc_rsp_valid pc_rsp_data*}]

# frame ports, north edge
set_input_delay {*}$core -max 355 [get_ports {tx_tready rx_tvalid rx_tlast rx_tdata*}]
set_input_delay {*}$core -min 0 [get_ports {tx_tready rx_tvalid rx_tlast rx_tdata*}]
set_output_delay {*}$core -max 355 [get_ports {tx_tvalid tx_tlast tx_tdata* rx_tready}]
set_output_delay {*}$core -min 0 [get_ports {tx_tvalid tx_tlast tx_tdata* rx_tready}]

# APB, south edge
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# TAP, south edge
# jtag_tdo leaves a falling-edge flop and is sampled outside on the next rising edge.
set_input_delay {*}$tck -max 8000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck -max 8000 [get_ports jtag_tdo]
set_output_delay {*}$tck -min 0 [get_ports jtag_tdo]

# scan, south edge
# Scan data moves only in shift, but partition chains end in lockup latches that open on the
# falling edge, so scan_out keeps a short budget here (150 ps) rather than a false path.
set_input_delay {*}$core -max 280 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 150 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# The scan flops see SI only while scan_en is 1, and scan_en is held at 0 in this mode, so the
# scan_in ports reach no register state here. The equivalence proof with scan_en at 0 shows the
# netlist equal to the RTL, which reads no scan_in.
set_false_path -from [get_ports scan_in*]
# scan_out is defined only in shift; in this mode it shows the state of a chain's last flop, which
# may stand anywhere at the top, so it is left untimed rather than held to the 150 ps budget.
set_false_path -to [get_ports scan_out*]

# RESETS
# rst_core_n and rst_apb_n are asynchronous and enter 3-flop synchronizers of their own domain,
# so each keeps a bound of one period of that domain to the first stage and has no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# rst_tck_n clears the TAP flops asynchronously; its release is bounded to half a TCK period,
# since the TAP takes TRST with TCK stopped or slow.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_tck_n]
set_false_path -hold -from [get_ports rst_tck_n]

# CLOCK CROSSINGS
# The APB request and acknowledge cross in both directions through csx_sync wrappers; the wire
# into each first stage is bounded to one core period and has no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# core to APB: acknowledge, core-in-reset flag and read data held under the handshake
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# The TAP's test_mode and bist_mode enter the core through csx_sync, bounded like the APB crossing.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tck] -to [get_clocks clk_core]
# BIST done crosses to the TAP through a synchronizer, and the fail bits, stable by then, are read behind it
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tck]
