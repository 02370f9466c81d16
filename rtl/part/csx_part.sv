// Hardened partition: rotator engine, matrix store, memory BIST and the registered partition edge.
module csx_part
  import csx_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic [1:0]            part_id,
  input  logic                  test_mode,
  input  logic                  bist_mode,
  input  logic                  scan_en,
  input  logic [23:0]           scan_in,
  output logic [23:0]           scan_out,

  input  logic                  cin_valid,
  input  logic [WORD_BITS-1:0]  cin_data,
  output logic                  cin_credit,

  output logic                  cout_valid,
  output logic [ANGLE_BITS-1:0] cout_data,
  input  logic                  cout_credit,

  input  logic                  rin_valid,
  input  logic [ANGLE_BITS-1:0] rin_data,
  input  logic [ADDR_BITS-1:0]  rin_addr,
  output logic                  rin_credit,

  input  logic                  rd_valid,
  input  logic [INDEX_BITS-1:0] rd_index,
  output logic [WORD_BITS-1:0]  rd_data,
  output logic                  wr_urgent,

  input  logic                  bist_start,
  output logic                  bist_done,
  output logic [5:0]            bist_fail
);

  localparam int QUEUE_DEPTH = (csx_sched_pkg::TONE_LAT + csx_sched_pkg::P - 1) / csx_sched_pkg::P + 2;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH + 1);

  logic clk;
  logic rst;

  assign clk = clk_core;

  // INPUT REGISTERS
  // test_mode and bist_mode are static in a mode and enter without a port flop, so that their case
  // analysis can sit on the ports and scan shift cannot toggle them. The cin and rin port registers
  // belong to their FIFOs below.
  logic                  rst_q;
  logic [1:0]            part_id_q;
  logic                  cin_valid_q;
  logic [WORD_BITS-1:0]  cin_data_q;
  logic                  rin_valid_q;
  logic [ANGLE_BITS-1:0] rin_data_q;
  logic [ADDR_BITS-1:0]  rin_addr_q;
  logic                  cout_credit_q;
  logic                  bist_start_q;
  logic                  bist_rst;

  always_ff @(posedge clk) begin
    rst_q     <= !rst_n;
    part_id_q <= part_id;
  end

  assign rst = rst_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cout_credit_q <= 1'b0;
    end else begin
      cout_credit_q <= cout_credit;
    end
  end

  // The functional reset covers BIST mode, so the BIST engine takes the reset only outside it.
  assign bist_rst = rst_q && !bist_mode;

  always_ff @(posedge clk) begin
    if (bist_rst) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  // COMPRESSION INPUT FIFO
  // The port register is the first of the two entries. It holds only while the second entry is full and
  // not taken, and the sender has no credit left then, so nothing arrives on the port while it holds.
  logic                 comp_valid;
  logic [WORD_BITS-1:0] comp_data;
  logic                 comp_take;
  logic                 cin_hold;
  logic                 cin_move;

  assign cin_hold = cin_valid_q && comp_valid && !comp_take;
  assign cin_move = cin_valid_q && (!comp_valid || comp_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      cin_valid_q <= 1'b0;
      comp_valid  <= 1'b0;
    end else begin
      if (!cin_hold) begin
        cin_valid_q <= cin_valid;
      end
      if (cin_move) begin
        comp_valid <= 1'b1;
      end else if (comp_take) begin
        comp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!cin_hold) begin
      cin_data_q <= cin_data;
    end
    if (cin_move) begin
      comp_data <= cin_data_q;
    end
  end

  // RECONSTRUCTION INPUT FIFO
  logic                  rebuild_valid;
  logic [ANGLE_BITS-1:0] rebuild_angles;
  logic [ADDR_BITS-1:0]  rebuild_addr;
  logic                  rebuild_take;
  logic                  rin_hold;
  logic                  rin_move;

  assign rin_hold = rin_valid_q && rebuild_valid && !rebuild_take;
  assign rin_move = rin_valid_q && (!rebuild_valid || rebuild_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      rin_valid_q   <= 1'b0;
      rebuild_valid <= 1'b0;
    end else begin
      if (!rin_hold) begin
        rin_valid_q <= rin_valid;
      end
      if (rin_move) begin
        rebuild_valid <= 1'b1;
      end else if (rebuild_take) begin
        rebuild_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rin_hold) begin
      rin_data_q <= rin_data;
      rin_addr_q <= rin_addr;
    end
    if (rin_move) begin
      rebuild_angles <= rin_data_q;
      rebuild_addr   <= rin_addr_q;
    end
  end

  // CREDIT RETURNS
  always_ff @(posedge clk) begin
    if (rst) begin
      cin_credit <= 1'b0;
      rin_credit <= 1'b0;
    end else begin
      cin_credit <= comp_take;
      rin_credit <= rebuild_take;
    end
  end

  // ENGINE
  logic                  comp_room;
  logic                  rebuild_room;
  logic                  done_comp_valid;
  logic [ANGLE_BITS-1:0] done_comp_angles;
  logic                  done_rebuild_valid;
  logic [WORD_BITS-1:0]  done_rebuild_data;
  logic [ADDR_BITS-1:0]  done_rebuild_addr;

  csx_engine u_engine (
    .clk                (clk),
    .rst                (rst),
    .comp_valid         (comp_valid),
    .comp_data          (comp_data),
    .comp_take          (comp_take),
    .rebuild_valid      (rebuild_valid),
    .rebuild_angles     (rebuild_angles),
    .rebuild_addr       (rebuild_addr),
    .rebuild_take       (rebuild_take),
    .comp_room          (comp_room),
    .rebuild_room       (rebuild_room),
    .done_comp_valid    (done_comp_valid),
    .done_comp_angles   (done_comp_angles),
    .done_rebuild_valid (done_rebuild_valid),
    .done_rebuild_data  (done_rebuild_data),
    .done_rebuild_addr  (done_rebuild_addr)
  );

  // COMPRESSED TONE QUEUE
  // A place is reserved when a tone is admitted and released when it leaves on cout, so a finished
  // tone always finds a free entry however long the packer withholds credits. The room flag sees a
  // release one cycle late, which keeps the credit logic off its path. cout_data follows the head
  // entry on every cycle and is read only with cout_valid.
  logic [ANGLE_BITS-1:0]  queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_head;         // one-hot
  logic [QUEUE_DEPTH-1:0] queue_tail;         // one-hot
  logic [QUEUE_BITS-1:0]  queue_count;
  logic [QUEUE_BITS-1:0]  queue_reserved;
  logic [QUEUE_BITS-1:0]  reserved_next;
  logic [QUEUE_BITS-1:0]  count_next;
  logic [2:0]             cout_credits;
  logic [2:0]             credits_next;
  logic                   queue_pop;
  logic                   queue_ready;        // queue_count is not zero
  logic                   cout_ready;         // cout_credits is not zero
  logic [ANGLE_BITS-1:0]  queue_head_entry;

  assign queue_pop     = queue_ready && cout_ready;
  assign count_next    = queue_count + QUEUE_BITS'(done_comp_valid) - QUEUE_BITS'(queue_pop);
  assign credits_next  = cout_credits + 3'(cout_credit_q) - 3'(queue_pop);
  assign reserved_next = queue_reserved + QUEUE_BITS'(comp_take) - QUEUE_BITS'(queue_pop);

  always_comb begin
    queue_head_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_head_entry = queue_head_entry | ({ANGLE_BITS{queue_head[i]}} & queue_entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head     <= QUEUE_DEPTH'(1);
      queue_tail     <= QUEUE_DEPTH'(1);
      queue_count    <= '0;
      queue_reserved <= '0;
      comp_room      <= 1'b0;
      cout_credits   <= 3'(COUT_CREDITS);
      queue_ready    <= 1'b0;
      cout_ready     <= 1'b1;
      cout_valid     <= 1'b0;
    end else begin
      if (done_comp_valid) begin
        queue_tail <= {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};
      end
      if (queue_pop) begin
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      end
      queue_count    <= count_next;
      queue_ready    <= count_next != '0;
      queue_reserved <= reserved_next;
      comp_room      <= comp_take ? (queue_reserved < QUEUE_BITS'(QUEUE_DEPTH - 1)) : (queue_reserved < QUEUE_BITS'(QUEUE_DEPTH));
      cout_credits   <= credits_next;
      cout_ready     <= credits_next != '0;
      cout_valid     <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (done_comp_valid && queue_tail[i]) begin
        queue_entry[i] <= done_comp_angles;
      end
    end
    cout_data <= queue_head_entry;
  end

  // MATRIX STORE
  logic         store_bist_ce;
  logic         store_bist_we;
  logic [7:0]   store_bist_addr;
  logic [127:0] store_bist_wdata;
  logic [767:0] store_bist_rdata;

  csx_store u_store (
    .clk        (clk),
    .rst        (rst),
    .part_id    (part_id_q),
    .test_mode  (test_mode),
    .bist_mode  (bist_mode),
    .rd_valid   (rd_valid),
    .rd_index   (rd_index),
    .rd_data    (rd_data),
    .wr_valid   (done_rebuild_valid),
    .wr_data    (done_rebuild_data),
    .wr_addr    (done_rebuild_addr),
    .wr_room    (rebuild_room),
    .wr_urgent  (wr_urgent),
    .bist_ce    (store_bist_ce),
    .bist_we    (store_bist_we),
    .bist_addr  (store_bist_addr),
    .bist_wdata (store_bist_wdata),
    .bist_rdata (store_bist_rdata)
  );

  // MEMORY BIST
  csx_march #(
    .ADDR_BITS (8),
    .WIDTH     (128),
    .COUNT     (SRAM_COUNT)
  ) u_bist (
    .clk       (clk),
    .rst       (bist_rst),
    .start     (bist_start_q),
    .mem_ce    (store_bist_ce),
    .mem_we    (store_bist_we),
    .mem_addr  (store_bist_addr),
    .mem_wdata (store_bist_wdata),
    .mem_rdata (store_bist_rdata),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  // SCAN OUTPUTS
  // Chains are stitched into these latches after placement, and D stays tied low until then so that the
  // latches already stand in the synthesized netlist with their clock.
  csx_lockup u_scan_lockup [23:0] (
    .D   (24'b0),
    .CLK (clk),
    .Q   (scan_out)
  );

  // CHECKS
  // Scan shift leaves any state behind, so the checks rest in test_mode as well as in reset.
  // The checks start with the first reset, since a simulation from a random start means nothing before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst === 1'b1)
      checks_armed <= 1'b1;
  end

  cin_within_credits : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0) cin_hold |-> !cin_valid);

  rin_within_credits : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0) rin_hold |-> !rin_valid);

  take_only_valid : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0)
    !(comp_take && !comp_valid) && !(rebuild_take && !rebuild_valid));

  queue_reserved_place : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0)
    done_comp_valid |-> queue_count != QUEUE_BITS'(QUEUE_DEPTH));

  cout_within_credits : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0)
    cout_credits <= 3'(COUT_CREDITS));

endmodule
