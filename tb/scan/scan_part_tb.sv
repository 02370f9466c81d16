`timescale 1ns/1ps

module scan_part_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;

  // CLOCK
  logic clk_core = 1'b0;

  always #(PERIOD_NS / 2.0) clk_core = !clk_core;

  // DUT
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              cin_credit;
  logic              cout_valid;
  logic [95:0]       cout_data;
  logic              rin_credit;
  logic [383:0]      rd_data;
  logic              wr_urgent;
  logic              bist_done;
  logic [5:0]        bist_fail;

  csx_part u_part (
    .clk_core    (clk_core),
    .rst_n       (1'b1),
    .part_id     (2'd0),
    .test_mode   (1'b1),
    .bist_mode   (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cin_valid   (1'b0),
    .cin_data    ('0),
    .cin_credit  (cin_credit),
    .cout_valid  (cout_valid),
    .cout_data   (cout_data),
    .cout_credit (1'b0),
    .rin_valid   (1'b0),
    .rin_data    ('0),
    .rin_addr    ('0),
    .rin_credit  (rin_credit),
    .rd_valid    (1'b0),
    .rd_index    ('0),
    .rd_data     (rd_data),
    .wr_urgent   (wr_urgent),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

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

  initial begin
    repeat (2) @(posedge clk_core);
    start = 1'b1;
    wait (done);
    if (mismatches != 0) begin
      $error("scan shift failed on csx_part: %0d mismatches", mismatches);
    end else begin
      $display("scan shift passed on csx_part");
    end
    $finish;
  end

  // The shift takes two chain loads and a few cycles, so twice that is a hang.
  initial begin
    #(PERIOD_NS * (4 * LONGEST + 1000));
    $fatal(1, "scan shift timed out");
  end

endmodule
