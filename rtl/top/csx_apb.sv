// APB3 slave that hands every access to the core over a four-phase handshake.
module csx_apb (
  input  logic        clk,               // clk_apb after the scan mux
  input  logic        rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [11:0] req_addr,          // held while req is high
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,               // clk_core domain
  input  logic [31:0] ack_rdata,         // held while ack is high
  input  logic        ack_error,
  input  logic        core_blocked       // clk_core domain
);

  // SYNCHRONIZERS
  logic ack_sync;
  logic blocked_sync;

  csx_sync #(.WIDTH(1)) u_sync_ack (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  csx_sync #(.WIDTH(1)) u_sync_blocked (
    .clk (clk),
    .d   (core_blocked),
    .q   (blocked_sync)
  );

  // ACCESS CONTROL
  // A new request waits until the acknowledge of the previous one has fallen.
  // A core that is in reset or in a test mode ends the access with an error, and
  // its acknowledge, if one was on its way, is drained before the next request.
  logic        busy_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        start;

  assign start = apb_psel && !busy_q && !pready_q && !ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
    end else if (busy_q && blocked_sync) begin
      busy_q <= 1'b0;
      pready_q <= 1'b1;
      pslverr_q <= 1'b1;
      prdata_q <= '0;
    end else if (busy_q && ack_sync) begin
      busy_q <= 1'b0;
      pready_q <= 1'b1;
      pslverr_q <= ack_error;
      prdata_q <= ack_rdata;
    end else begin
      pready_q <= 1'b0;
    end
  end

  // REQUEST HOLDING REGISTERS
  // Left without reset so that an APB reset cannot change them under a request
  // that the core has already seen.
  logic [11:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (start) begin
      addr_q <= apb_paddr;
      write_q <= apb_pwrite;
      wdata_q <= apb_pwdata;
    end
  end

  assign req = busy_q;
  assign req_addr = addr_q;
  assign req_write = write_q;
  assign req_wdata = wdata_q;

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

endmodule
