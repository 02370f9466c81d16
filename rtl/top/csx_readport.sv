// Precoder read port: request register, partition broadcast, gather and response.
module csx_readport
  import csx_sched_pkg::P;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         ready_enable,
  input  logic         valid_enable,
  input  logic         pc_req_valid,
  output logic         pc_req_ready,
  input  logic [10:0]  pc_req_index,
  output logic         pc_rsp_valid,
  output logic [383:0] pc_rsp_data,
  output logic         rd_valid,
  output logic [10:0]  rd_index,
  input  logic [383:0] rd_data,           // east end of the partition OR chain
  input  logic [3:0]   part_wr_urgent
);

  localparam int SINCE_WIDTH = $clog2(P + 1);

  // READY DROP
  // The port gives up one request cycle so that the store sees a free SRAM cycle
  // four edges later, at most once every P cycles.
  logic [3:0]             urgent_q;
  logic [SINCE_WIDTH-1:0] since_q;         // cycles since the last dropped cycle, saturating at P
  logic                   drop;
  logic                   drop_q;

  assign drop = (|urgent_q) && !drop_q && (since_q >= SINCE_WIDTH'(P - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      urgent_q <= '0;
      drop_q <= 1'b0;
      since_q <= SINCE_WIDTH'(P);
    end else begin
      urgent_q <= part_wr_urgent;
      drop_q <= drop;
      if (drop) begin
        since_q <= '0;
      end else if (since_q != SINCE_WIDTH'(P)) begin
        since_q <= since_q + 1'b1;
      end
    end
  end

  // READY
  logic ready_q;

  always_ff @(posedge clk) begin
    ready_q <= ready_enable && !drop;
  end

  assign pc_req_ready = ready_q && valid_enable;

  // REQUEST REGISTER
  logic        request_valid_q;
  logic [10:0] request_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= pc_req_valid && pc_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_index_q <= pc_req_index;
  end

  assign rd_valid = request_valid_q;
  assign rd_index = request_index_q;

  // PARTITION STAGES
  // Shadows the partition read register, SRAM and output register (edges n+1 to n+3).
  logic [2:0] stage_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[1:0], request_valid_q};
    end
  end

  // GATHER AND RESPONSE
  logic         gather_valid_q;
  logic [383:0] gather_data_q;
  logic         response_valid_q;
  logic [383:0] response_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid_q <= 1'b0;
      response_valid_q <= 1'b0;
    end else begin
      gather_valid_q <= stage_valid_q[2];
      response_valid_q <= gather_valid_q && valid_enable;
    end
  end

  always_ff @(posedge clk) begin
    gather_data_q <= rd_data;
    response_data_q <= gather_data_q;
  end

  assign pc_rsp_valid = response_valid_q;
  assign pc_rsp_data = response_data_q;

  // ASSERTIONS
  // A dropped cycle is followed by at least P - 1 others, and a request accepted at
  // edge n is answered by the response register at edge n + 5. Together with a wait
  // of at most one cycle this bounds the latency from the first request cycle to 7.
  // The checks start with the first reset, since a simulation from a random start means nothing before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst === 1'b1)
      checks_armed <= 1'b1;
  end

  for (genvar k = 1; k < P; k++) begin : g_ready_gap
    assert_ready_gap: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) $past(drop_q, k) |-> !drop_q);
  end

  property latency_from_accept;
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || valid_enable !== 1'b1)
      $past(pc_req_valid && pc_req_ready, 6) |-> pc_rsp_valid;
  endproperty

  property refused_request_waits_one_cycle;
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
      $past(pc_req_valid && drop_q && ready_enable) |-> ready_q;
  endproperty

  assert_latency_from_accept: assert property (latency_from_accept);
  assert_refused_request_waits_one_cycle: assert property (refused_request_waits_one_cycle);

endmodule
