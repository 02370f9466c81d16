// Wrapper of the 64x28 SRAM macro with the BIST port mux and the scan gate.
module csx_sram_64x28 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [27:0]  wdata,
  output logic [27:0]  rdata,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [27:0]  bist_wdata,
  input  logic         test_mode
);

  logic         func_enable;
  logic         bist_enable;
  logic [5:0]   mux_addr;
  logic [27:0]  mux_wdata;

  // BIST PORT MUX
  // The enables are decoded from the static modes, so that the late functional ce and we meet one AND-OR gate.
  assign func_enable = !bist_mode && !test_mode;
  assign bist_enable = bist_mode && !test_mode;
  assign mux_addr    = bist_mode ? bist_addr  : addr;
  assign mux_wdata   = bist_mode ? bist_wdata : wdata;

  // Both enables are off in test_mode, because shifted flop contents would otherwise write the array.
  fakeram7_64x28 u_macro (
    .rd_out  (rdata),
    .addr_in (mux_addr),
    .we_in   ((we & func_enable) | (bist_we & bist_enable)),
    .wd_in   (mux_wdata),
    .clk     (clk),
    .ce_in   ((ce & func_enable) | (bist_ce & bist_enable))
  );

endmodule
