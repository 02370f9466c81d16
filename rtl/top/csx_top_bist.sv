// Memory BIST control of the top: start, top March C- engines and status to the TAP.
module csx_top_bist (
  input  logic         clk,
  input  logic         rst,                // core reset, not the BIST hold
  input  logic         bist_mode,          // core-side synchronizer output
  output logic         bist_start,
  input  logic [3:0]   part_bist_done,
  input  logic [23:0]  part_bist_fail,     // partition p at [6p +: 6]
  output logic         tx_bist_ce,
  output logic         tx_bist_we,
  output logic [7:0]   tx_bist_addr,
  output logic [127:0] tx_bist_wdata,
  input  logic [255:0] tx_bist_rdata,
  output logic         rx_bist_ce,
  output logic         rx_bist_we,
  output logic [7:0]   rx_bist_addr,
  output logic [127:0] rx_bist_wdata,
  input  logic [255:0] rx_bist_rdata,
  output logic         dir_bist_ce,
  output logic         dir_bist_we,
  output logic [5:0]   dir_bist_addr,
  output logic [27:0]  dir_bist_wdata,
  input  logic [27:0]  dir_bist_rdata,
  input  logic         clk_tck,
  output logic [29:0]  tap_status          // {fail[28:0], done} in the clk_tck domain
);

  // Partition done flags clear a few cycles after the start pulse, behind their
  // port registers, so the collector ignores them for GUARD cycles.
  localparam int GUARD = 8;

  // START
  logic mode_q;
  logic start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      mode_q <= bist_mode;
      start_q <= bist_mode && !mode_q;
    end
  end

  assign bist_start = start_q;

  // ENGINE RESET AND START COPIES
  // The engines sit beside their SRAMs in the east and west caps, far from the reset
  // and start registers, so each takes its own reset copy one cycle late and its start
  // through two registers. The copies load from registers only, because bist_mode is a
  // constant in the functional constraints and a net behind it would be left unbuffered.
  // The collector guard covers the lag.
  logic       tx_reset_q;
  logic       rx_reset_q;
  logic       dir_reset_q;
  logic [1:0] tx_start_q;
  logic [1:0] rx_start_q;
  logic [1:0] dir_start_q;

  always_ff @(posedge clk) begin
    tx_reset_q <= rst;
    rx_reset_q <= rst;
    dir_reset_q <= rst;
    tx_start_q <= {tx_start_q[0], start_q};
    rx_start_q <= {rx_start_q[0], start_q};
    dir_start_q <= {dir_start_q[0], start_q};
  end

  // TOP ENGINES
  logic       tx_done;
  logic [1:0] tx_fail;
  logic       rx_done;
  logic [1:0] rx_fail;
  logic       dir_done;
  logic       dir_fail;

  csx_march #(
    .ADDR_BITS (8),
    .WIDTH     (128),
    .COUNT     (2)
  ) u_march_tx (
    .clk       (clk),
    .rst       (tx_reset_q),
    .start     (tx_start_q[1]),
    .mem_ce    (tx_bist_ce),
    .mem_we    (tx_bist_we),
    .mem_addr  (tx_bist_addr),
    .mem_wdata (tx_bist_wdata),
    .mem_rdata (tx_bist_rdata),
    .done      (tx_done),
    .fail      (tx_fail)
  );

  csx_march #(
    .ADDR_BITS (8),
    .WIDTH     (128),
    .COUNT     (2)
  ) u_march_rx (
    .clk       (clk),
    .rst       (rx_reset_q),
    .start     (rx_start_q[1]),
    .mem_ce    (rx_bist_ce),
    .mem_we    (rx_bist_we),
    .mem_addr  (rx_bist_addr),
    .mem_wdata (rx_bist_wdata),
    .mem_rdata (rx_bist_rdata),
    .done      (rx_done),
    .fail      (rx_fail)
  );

  csx_march #(
    .ADDR_BITS (6),
    .WIDTH     (28),
    .COUNT     (1)
  ) u_march_dir (
    .clk       (clk),
    .rst       (dir_reset_q),
    .start     (dir_start_q[1]),
    .mem_ce    (dir_bist_ce),
    .mem_we    (dir_bist_we),
    .mem_addr  (dir_bist_addr),
    .mem_wdata (dir_bist_wdata),
    .mem_rdata (dir_bist_rdata),
    .done      (dir_done),
    .fail      (dir_fail)
  );

  // COLLECTION
  logic [3:0]  guard_q;
  logic        running_q;
  logic        done_q;
  logic [28:0] fail_q;
  logic        all_done;

  assign all_done = (&part_bist_done) && tx_done && rx_done && dir_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      guard_q <= '0;
      running_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= '0;
    end else if (start_q) begin
      guard_q <= 4'(GUARD);
      running_q <= 1'b1;
      done_q <= 1'b0;
      fail_q <= '0;
    end else if (guard_q != 4'd0) begin
      guard_q <= guard_q - 4'd1;
    end else if (running_q && all_done) begin
      running_q <= 1'b0;
      done_q <= 1'b1;
      fail_q <= {dir_fail, rx_fail, tx_fail, part_bist_fail};
    end
  end

  // STATUS TO THE TAP
  // The fail bits are stable once done is set, so only done is synchronized and
  // the fail bits are read through it.
  logic done_tck;

  csx_sync #(.WIDTH(1)) u_sync_bist_done (
    .clk (clk_tck),
    .d   (done_q),
    .q   (done_tck)
  );

  assign tap_status = {fail_q & {29{done_tck}}, done_tck};

endmodule
