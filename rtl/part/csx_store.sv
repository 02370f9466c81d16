// Matrix store of one partition: two banks of three SRAMs, write buffer and precoder read pipeline.
module csx_store
  import csx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [1:0]               part_id,
  input  logic                     test_mode,
  input  logic                     bist_mode,

  input  logic                     rd_valid,
  input  logic [INDEX_BITS-1:0]    rd_index,
  output logic [WORD_BITS-1:0]     rd_data,

  input  logic                     wr_valid,
  input  logic [WORD_BITS-1:0]     wr_data,
  input  logic [ADDR_BITS-1:0]     wr_addr,
  output logic                     wr_room,
  output logic                     wr_urgent,

  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic [127:0]             bist_wdata,
  output logic [SRAM_COUNT*128-1:0] bist_rdata
);

  // READ REGISTER, EDGE N+1
  logic                  rd_valid_q;
  logic [INDEX_BITS-1:0] rd_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
    end
    rd_index_q <= rd_index;
  end

  logic [ADDR_BITS-1:0] rd_word;
  logic                 rd_hit;
  logic [1:0]           bank_read;

  assign rd_word      = rd_index_q[INDEX_BITS-1:2];
  assign rd_hit       = rd_valid_q && (rd_index_q[1:0] == part_id);
  assign bank_read[0] = rd_hit && !(^rd_word);
  assign bank_read[1] = rd_hit && (^rd_word);

  // WRITE BUFFER SLOTS
  logic [WB_DEPTH-1:0]  slot_valid;
  logic [WB_DEPTH-1:0]  slot_bank;
  logic [WB_DEPTH-1:0]  slot_aged;
  logic [3:0]           slot_wait [WB_DEPTH];
  logic [7:0]           slot_row  [WB_DEPTH];
  logic [WORD_BITS-1:0] slot_data [WB_DEPTH];
  logic [WB_DEPTH-1:0][WB_DEPTH-1:0] slot_older;  // [i][j]: slot i entered before slot j
  logic [WB_DEPTH-1:0]  alloc;
  logic [WB_DEPTH-1:0]  written;
  logic [1:0]           eligible;
  logic [1:0]           grant;

  // OLDEST WRITE OF EACH BANK
  // The heads are registered, so that the SRAM write data leave a flop through one AND-OR tree. The next
  // head of a written bank is its second oldest entry.
  logic [WB_DEPTH-1:0] head [2];              // one-hot
  logic                bank1_first;           // the bank 1 head entered before the bank 0 head
  logic [1:0]          head_valid;
  logic [WB_DEPTH-1:0] second [2];
  logic [WB_DEPTH-1:0] kept_head [2];
  logic [WB_DEPTH-1:0] moved_head [2];
  logic [WB_DEPTH-1:0] head_next [2];
  logic [1:0]          alloc_here;
  logic [1:0]          kept_new;
  logic [1:0]          moved_new;
  logic                first_if_kept;
  logic                first_if_moved0;
  logic                first_if_moved1;
  logic                first_kept;
  logic                first_after_write0;
  logic                first_after_write1;
  logic                bank1_first_next;

  assign head_valid[0] = |head[0];
  assign head_valid[1] = |head[1];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < WB_DEPTH; i++) begin
        second[b][i] = slot_valid[i] && (slot_bank[i] == 1'(b)) && !head[b][i];
        for (int j = 0; j < WB_DEPTH; j++) begin
          if (j != i && slot_valid[j] && (slot_bank[j] == 1'(b)) && !head[b][j] && slot_older[j][i]) begin
            second[b][i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    first_kept         = 1'b0;
    first_after_write0 = 1'b0;
    first_after_write1 = 1'b0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      for (int j = 0; j < WB_DEPTH; j++) begin
        if (j != i && slot_older[i][j]) begin
          first_kept         = first_kept         || (head[1][i]   && head[0][j]);
          first_after_write0 = first_after_write0 || (head[1][i]   && second[0][j]);
          first_after_write1 = first_after_write1 || (second[1][i] && head[0][j]);
        end
      end
    end
  end

  // Both outcomes are prepared from the registered state, and the late grant only selects one.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      alloc_here[b] = (|alloc) && ((^wr_addr) == 1'(b));
      kept_new[b]   = !head_valid[b] && alloc_here[b];
      moved_new[b]  = !(|second[b]) && alloc_here[b];
      kept_head[b]  = kept_new[b] ? alloc : head[b];
      moved_head[b] = moved_new[b] ? alloc : second[b];
      head_next[b]  = grant[b] ? moved_head[b] : kept_head[b];
    end

    first_if_kept   = kept_new[0] || (!kept_new[1] && first_kept);
    first_if_moved0 = moved_new[0] || (!kept_new[1] && first_after_write0);
    first_if_moved1 = kept_new[0] || (!moved_new[1] && first_after_write1);

    if (grant[0]) begin
      bank1_first_next = first_if_moved0;
    end else if (grant[1]) begin
      bank1_first_next = first_if_moved1;
    end else begin
      bank1_first_next = first_if_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head[0] <= '0;
      head[1] <= '0;
    end else begin
      head[0] <= head_next[0];
      head[1] <= head_next[1];
    end
    bank1_first <= bank1_first_next;
  end

  logic [WORD_BITS-1:0] head_data [2];
  logic [7:0]           head_row  [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      head_data[b] = '0;
      head_row[b]  = '0;
      for (int i = 0; i < WB_DEPTH; i++) begin
        head_data[b] = head_data[b] | ({WORD_BITS{head[b][i]}} & slot_data[i]);
        head_row[b]  = head_row[b]  | ({8{head[b][i]}} & slot_row[i]);
      end
    end
  end

  // WRITE GRANT
  // One write per cycle, the older bank head first, and never into a bank that is read in the same cycle.
  assign eligible = head_valid & ~bank_read;
  assign grant[0] = eligible[0] && !(eligible[1] && bank1_first);
  assign grant[1] = eligible[1] && !(eligible[0] && !bank1_first);
  assign written  = ({WB_DEPTH{grant[0]}} & head[0]) | ({WB_DEPTH{grant[1]}} & head[1]);

  // SLOT ALLOCATION
  always_comb begin
    alloc = '0;
    for (int i = WB_DEPTH - 1; i >= 0; i--) begin
      if (wr_valid && !slot_valid[i]) begin
        alloc = '0;
        alloc[i] = 1'b1;
      end
    end
  end

  // SLOT UPDATE
  logic [WB_DEPTH-1:0] valid_next;
  logic [WB_DEPTH-1:0] aged_next;

  always_comb begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      valid_next[i] = alloc[i] || (slot_valid[i] && !written[i]);
      aged_next[i]  = !alloc[i] && (slot_aged[i] || (slot_wait[i] == 4'(URGENT_WAIT - 1)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= valid_next;
    end
    slot_aged <= aged_next;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (alloc[i]) begin
        slot_wait[i] <= '0;
      end else if (slot_valid[i] && !slot_aged[i]) begin
        slot_wait[i] <= slot_wait[i] + 4'd1;
      end
      if (alloc[i]) begin
        slot_bank[i] <= ^wr_addr;
        slot_row[i]  <= wr_addr[ADDR_BITS-1:1];
        slot_data[i] <= wr_data;
      end
    end
  end

  // A new slot is younger than every other slot, including free ones, so no row needs a reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      for (int j = 0; j < WB_DEPTH; j++) begin
        if (j != i) begin
          if (alloc[j]) begin
            slot_older[i][j] <= 1'b1;
          end else if (alloc[i]) begin
            slot_older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // URGENT AND ROOM
  // Rebuilt words arrive at least P cycles apart, and the top frees a read cycle within P cycles of
  // wr_urgent, so every word is written within URGENT_WAIT + P + 6 cycles of its arrival. At most four
  // words are then buffered for any P of 8 or more, and the buffer cannot overflow. wr_room (fewer than
  // WB_DEPTH - 2 words) holds back admissions only if that bound is broken, which the overflow check
  // reports. It leaves out the write of the same cycle to stay off the read decode path.
  logic [3:0] wb_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_count  <= '0;
      wr_room   <= 1'b0;
      wr_urgent <= 1'b0;
    end else begin
      wb_count  <= wb_count + 4'(|alloc) - 4'(|written);
      wr_room   <= (wb_count + 4'(|alloc)) < 4'(WB_DEPTH - 2);
      wr_urgent <= |(valid_next & aged_next);
    end
  end

  // SRAM PORTS, EDGE N+2
  logic [7:0]           bank_addr [2];
  logic [1:0]           bank_ce;
  logic [127:0]         sram_rdata [SRAM_COUNT];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]   = bank_read[b] || grant[b];
      bank_addr[b] = bank_read[b] ? rd_word[ADDR_BITS-1:1] : head_row[b];
    end
  end

  csx_sram_256x128 u_bank0_sram0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (grant[0]),
    .addr       (bank_addr[0]),
    .wdata      (head_data[0][127:0]),
    .rdata      (sram_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .test_mode  (test_mode)
  );

  csx_sram_256x128 u_bank0_sram1 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (grant[0]),
    .addr       (bank_addr[0]),
    .wdata      (head_data[0][255:128]),
    .rdata      (sram_rdata[1]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .test_mode  (test_mode)
  );

  csx_sram_256x128 u_bank0_sram2 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (grant[0]),
    .addr       (bank_addr[0]),
    .wdata      (head_data[0][383:256]),
    .rdata      (sram_rdata[2]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .test_mode  (test_mode)
  );

  csx_sram_256x128 u_bank1_sram0 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (grant[1]),
    .addr       (bank_addr[1]),
    .wdata      (head_data[1][127:0]),
    .rdata      (sram_rdata[3]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .test_mode  (test_mode)
  );

  csx_sram_256x128 u_bank1_sram1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (grant[1]),
    .addr       (bank_addr[1]),
    .wdata      (head_data[1][255:128]),
    .rdata      (sram_rdata[4]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .test_mode  (test_mode)
  );

  csx_sram_256x128 u_bank1_sram2 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (grant[1]),
    .addr       (bank_addr[1]),
    .wdata      (head_data[1][383:256]),
    .rdata      (sram_rdata[5]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .test_mode  (test_mode)
  );

  always_comb begin
    for (int k = 0; k < SRAM_COUNT; k++) begin
      bist_rdata[k*128 +: 128] = sram_rdata[k];
    end
  end

  // OUTPUT REGISTER, EDGE N+3
  // The bank select is kept once per SRAM, so that each copy drives only the 128 AND-OR gates behind its
  // macro and the SRAM clock-to-output path sees a single gate.
  logic [SRAM_COUNT-1:0] select_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SRAM_COUNT; k++) begin
      select_q[k] <= bank_read[k / 3];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++) begin
      rd_data[n*128 +: 128] <= ({128{select_q[n]}} & sram_rdata[n]) | ({128{select_q[n+3]}} & sram_rdata[n+3]);
    end
  end

  // CHECKS
  // Scan shift leaves any state behind, so the checks rest in test_mode as well as in reset.
  // The checks start with the first reset, since a simulation from a random start means nothing before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst === 1'b1)
      checks_armed <= 1'b1;
  end

  no_buffer_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0) wr_valid |-> !(&slot_valid));

  urgent_until_written : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0)
    wr_urgent && !(|(written & slot_aged)) |=> wr_urgent);

  urgent_when_aged : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0) (|(slot_valid & slot_aged)) |-> wr_urgent);

  function automatic logic [WB_DEPTH-1:0] oldest_of(input logic [WB_DEPTH-1:0] member,
                                                      input logic [WB_DEPTH-1:0][WB_DEPTH-1:0] older);
    logic [WB_DEPTH-1:0] result;
    for (int i = 0; i < WB_DEPTH; i++) begin
      result[i] = member[i];
      for (int j = 0; j < WB_DEPTH; j++) begin
        if (j != i && member[j] && older[j][i]) begin
          result[i] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  head_is_oldest_bank0 : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0)
    head[0] == oldest_of(slot_valid & ~slot_bank, slot_older));

  head_is_oldest_bank1 : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0)
    head[1] == oldest_of(slot_valid & slot_bank, slot_older));

  bank_order : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0)
    (head_valid == 2'b11) |-> (bank1_first == (|(oldest_of(head[0] | head[1], slot_older) & head[1]))));

  no_read_write_bank0 : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0) !(bank_read[0] && grant[0]));

  no_read_write_bank1 : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || test_mode !== 1'b0) !(bank_read[1] && grant[1]));

endmodule
