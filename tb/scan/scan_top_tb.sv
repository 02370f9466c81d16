`timescale 1ns/1ps

module scan_top_tb;
  import scan_chains_pkg::*;

  localparam real        PERIOD_NS    = 10.0;
  localparam real        TCK_HALF_NS  = 10.0;
  localparam logic [3:0] IR_TESTCTRL  = 4'b0010;
  localparam logic [3:0] IR_CAPTURE   = 4'b0101;

  // CLOCKS
  // clk_apb stays low, because the clock mux must take the APB flops onto clk_core in test mode.
  logic clk_core = 1'b0;
  logic clk_apb  = 1'b0;
  logic clk_tck  = 1'b0;

  always #(PERIOD_NS / 2.0) clk_core = !clk_core;

  // DUT
  logic              rst_tck_n = 1'b0;
  logic              jtag_tms  = 1'b1;
  logic              jtag_tdi  = 1'b0;
  logic              jtag_tdo;
  logic              scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              ch_ready;
  logic              pc_req_ready;
  logic              pc_rsp_valid;
  logic [383:0]      pc_rsp_data;
  logic              tx_tvalid;
  logic              tx_tlast;
  logic [127:0]      tx_tdata;
  logic              rx_tready;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;

  csx_top u_top (
    .clk_core     (clk_core),
    .clk_apb      (clk_apb),
    .clk_tck      (clk_tck),
    .rst_core_n   (1'b1),
    .rst_apb_n    (1'b1),
    .rst_tck_n    (rst_tck_n),
    .ch_valid     (1'b0),
    .ch_ready     (ch_ready),
    .ch_data      ('0),
    .ch_tone      ('0),
    .ch_first     (1'b0),
    .ch_last      (1'b0),
    .ch_slot      ('0),
    .pc_req_valid (1'b0),
    .pc_req_ready (pc_req_ready),
    .pc_req_index ('0),
    .pc_rsp_valid (pc_rsp_valid),
    .pc_rsp_data  (pc_rsp_data),
    .tx_tvalid    (tx_tvalid),
    .tx_tlast     (tx_tlast),
    .tx_tdata     (tx_tdata),
    .tx_tready    (1'b0),
    .rx_tvalid    (1'b0),
    .rx_tlast     (1'b0),
    .rx_tdata     ('0),
    .rx_tready    (rx_tready),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // TAP
  // TMS and TDI change while TCK is low, and TDO is read just before the rising edge.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_NS);
    tdo     = jtag_tdo;
    clk_tck = 1'b1;
    #(TCK_HALF_NS);
    clk_tck = 1'b0;
  endtask

  task automatic tap_move(input logic tms);
    logic tdo;
    tap_step(tms, 1'b0, tdo);
  endtask

  // Both shifts start and end in Run-Test/Idle.
  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int b = 0; b < 4; b++) tap_step(b == 3, code[b], captured[b]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_shift_dr(input logic [1:0] data, output logic [1:0] captured);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int b = 0; b < 2; b++) tap_step(b == 1, data[b], captured[b]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // CHECK
  logic start = 1'b0;
  logic done;
  int   mismatches;

  scan_check u_check (
    .clk        (clk_core),
    .start      (start),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .done       (done),
    .mismatches (mismatches)
  );

  // TEST MODE ENTRY
  initial begin
    logic [3:0] ir_captured;
    logic [1:0] dr_captured;

    #(2 * TCK_HALF_NS);
    rst_tck_n = 1'b1;
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);

    // +skip_test_mode leaves the TAP in reset state, which must make the APB flops' chains fail.
    if (!$test$plusargs("skip_test_mode")) begin
      tap_shift_ir(IR_TESTCTRL, ir_captured);
      if (ir_captured !== IR_CAPTURE) begin
        $error("TAP instruction capture %b, expected %b", ir_captured, IR_CAPTURE);
      end
      tap_shift_dr(2'b01, dr_captured);
      if (dr_captured !== 2'b00) begin
        $error("TESTCTRL was %b before test mode, expected 00", dr_captured);
      end
      tap_shift_dr(2'b01, dr_captured);
      if (dr_captured !== 2'b01) begin
        $error("TESTCTRL reads %b after the update, expected 01", dr_captured);
      end
    end

    // The test_mode synchronizer takes two core edges.
    repeat (4) @(posedge clk_core);
    #1;
    scan_en = 1'b1;
    repeat (2) @(posedge clk_core);
    start = 1'b1;
    wait (done);
    if (mismatches != 0) begin
      $error("scan shift failed on csx_top: %0d mismatches", mismatches);
    end else begin
      $display("scan shift passed on csx_top");
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (4 * LONGEST + 1000));
    $fatal(1, "scan shift timed out");
  end

endmodule
