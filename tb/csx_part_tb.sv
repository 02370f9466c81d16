`timescale 1ns/1ps

module csx_part_tb;
  import csx_pkg::*;

  localparam int P              = csx_sched_pkg::P;
  localparam int PART           = 1;
  localparam int BIST_CYCLES    = 2566;     // bist_start on the port to the first cycle with bist_done
  localparam int BIST_OP_DELAY  = 4;        // March operation to the cycle in which the SRAMs see it

  // Rebuilt words enter the write buffer a fixed time after their admission, which rin_credit marks one
  // cycle late. Compressed tones are sampled for the queue one cycle before done_comp_valid.
  localparam int REBUILD_ARRIVAL = csx_sched_pkg::TONE_LAT + 2;
  localparam int COMP_SAMPLE     = csx_sched_pkg::TONE_LAT;

  // CLOCK
  real    period_ns = 0.709;
  string  test      = "deep";
  int     seed      = 1;
  logic   clk       = 1'b0;
  longint cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always #(period_ns / 2.0) clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic                  rst_n       = 1'b0;
  logic                  bist_mode   = 1'b0;
  logic                  cin_valid   = 1'b0;
  logic [WORD_BITS-1:0]  cin_data    = '0;
  logic                  cin_credit;
  logic                  cout_valid;
  logic [ANGLE_BITS-1:0] cout_data;
  logic                  cout_credit = 1'b0;
  logic                  rin_valid   = 1'b0;
  logic [ANGLE_BITS-1:0] rin_data    = '0;
  logic [ADDR_BITS-1:0]  rin_addr    = '0;
  logic                  rin_credit;
  logic                  rd_valid    = 1'b0;
  logic [INDEX_BITS-1:0] rd_index    = '0;
  logic [WORD_BITS-1:0]  rd_data;
  logic                  wr_urgent;
  logic                  bist_start  = 1'b0;
  logic                  bist_done;
  logic [5:0]            bist_fail;
  logic [23:0]           scan_out;

  csx_part dut (
    .clk_core    (clk),
    .rst_n       (rst_n),
    .part_id     (2'(PART)),
    .test_mode   (1'b0),
    .bist_mode   (bist_mode),
    .scan_en     (1'b0),
    .scan_in     (24'b0),
    .scan_out    (scan_out),
    .cin_valid   (cin_valid),
    .cin_data    (cin_data),
    .cin_credit  (cin_credit),
    .cout_valid  (cout_valid),
    .cout_data   (cout_data),
    .cout_credit (cout_credit),
    .rin_valid   (rin_valid),
    .rin_data    (rin_data),
    .rin_addr    (rin_addr),
    .rin_credit  (rin_credit),
    .rd_valid    (rd_valid),
    .rd_index    (rd_index),
    .rd_data     (rd_data),
    .wr_urgent   (wr_urgent),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // VECTORS
  logic [WORD_BITS-1:0]  comp_matrix    [0:127];
  logic [ANGLE_BITS-1:0] comp_angles    [0:127];
  logic [ANGLE_BITS-1:0] rebuild_angles [0:64];
  logic [WORD_BITS-1:0]  rebuild_matrix [0:64];
  int comp_count;
  int rebuild_count;

  initial begin
    $readmemh("tests/cases/comp_matrix.hex", comp_matrix);
    $readmemh("tests/cases/comp_angles.hex", comp_angles);
    $readmemh("tests/cases/rebuild_angles.hex", rebuild_angles);
    $readmemh("tests/cases/rebuild_matrix.hex", rebuild_matrix);
    comp_count    = int'(comp_matrix[0]);
    rebuild_count = int'(rebuild_angles[0]);
  end

  // ERRORS
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= 10) begin
      $error("too many failures");
      $finish;
    end
  endtask

  // RESET TRACKING
  // The partition flops rst_n once, so a port value of cycle t is the internal reset of cycle t + 1.
  logic rst_q     = 1'b1;
  logic rst_first = 1'b0;       // first cycle of an internal reset
  logic rst_prev  = 1'b1;

  always @(posedge clk) begin
    rst_prev  <= rst_q;
    rst_first <= !rst_n && !rst_q;
    rst_q     <= !rst_n;
  end

  // STIMULUS STATE
  typedef struct {
    int                   vector;
    logic [ADDR_BITS-1:0] addr;
    longint               arrival;
  } rebuild_t;

  rebuild_t rin_pending [$];    // waiting to be sent
  rebuild_t rin_sent    [$];    // sent, not yet admitted
  rebuild_t in_flight   [$];    // admitted, arrival known
  rebuild_t buffer      [$];    // in the write buffer, oldest first

  int comp_pending [$];
  int comp_sent    [$];
  int comp_expect  [$];

  int cin_credits  = CIN_CREDITS;
  int rin_credits  = RIN_CREDITS;
  int cout_owed    = 0;          // credits the packer still has to return
  int cout_delay   = 0;          // cycles before the next credit return
  int cout_hold    = 0;          // maximum return delay
  int cout_seen    = 0;
  int rebuild_done = 0;
  int sending      = 1;

  // SHADOW STORE
  logic [WORD_BITS-1:0] shadow       [512];
  bit                   shadow_known [512];

  initial begin
    for (int a = 0; a < 512; a++) begin
      shadow_known[a] = 1'b0;
    end
  end

  // READ PATTERN
  int watch [$];                // addresses the current test writes, read back more often than the rest
  int sweep [$];                // addresses read back one per cycle, ahead of the read pattern
  // read_mode: 0 none, 1 hammer bank 0, 2 hammer bank 1, 3 random, 4 other partitions only,
  // 5 churn, 6 shuffle, 7 precoder (one read a cycle over all four partitions)
  int     read_mode    = 0;
  bit     gap_rule     = 1'b0;   // free cycles follow the top's rule: urgent seen and P cycles apart
  bit     gap_hold     = 1'b0;   // no free cycle at all while set
  longint last_gap     = -1000;
  int     gaps_given   = 0;
  logic   urgent_top   = 1'b0;   // wr_urgent as registered at the top
  int     read_hit_pct = 97;
  bit     run_bank     = 1'b0;
  bit     churn_free   = 1'b0;
  int     churn_left   = 0;
  bit     shuffle_full = 1'b0;

  // WORKLOAD RECORD
  // Completion of every tone while timing is set: a compressed tone on cout, a rebuilt word on its
  // arrival in the write buffer.
  bit     timing        = 1'b0;
  longint done_cycle [$];
  real    done_ns    [$];
  bit     done_rebuild [$];
  int     reads_here    = 0;

  bit                   rd_hit_hist  [longint];
  logic [ADDR_BITS-1:0] rd_addr_hist [longint];
  bit                   exp_rd_known [longint];
  bit                   exp_rd_zero  [longint];
  logic [WORD_BITS-1:0] exp_rd_word  [longint];

  function automatic logic [ADDR_BITS-1:0] bank_address(input int bank, input int pick);
    logic [ADDR_BITS-1:0] a;
    a = ADDR_BITS'(pick);
    if ((^a) != 1'(bank)) begin
      a[0] = !a[0];
    end
    return a;
  endfunction

  // MODEL OF THE WRITE BUFFER
  // Evaluated once per cycle from the port history: arrivals first, then the oldest write whose bank is
  // not read, then the urgent level of this cycle and the read data due two cycles later.
  bit     urgent_expect;
  int     most_buffered = 0;
  longint longest_wait  = 0;

  task automatic model_step();
    int  read_bank;
    bit  read_hit;
    int  pick;
    longint t;
    t = cycle;

    while (in_flight.size() != 0 && in_flight[0].arrival == t) begin
      buffer.push_back(in_flight.pop_front());
      if (timing) begin
        done_cycle.push_back(t);
        done_ns.push_back($realtime);
        done_rebuild.push_back(1'b1);
      end
    end

    read_hit  = 1'b0;
    read_bank = -1;
    if (rd_hit_hist.exists(t - 1) && rd_hit_hist[t - 1] && !rst_prev) begin
      read_hit  = 1'b1;
      read_bank = int'(^rd_addr_hist[t - 1]);
    end

    // read data leave the output register two cycles on
    if (rd_hit_hist.exists(t - 1)) begin
      if (read_hit) begin
        exp_rd_zero[t + 2]  = 1'b0;
        exp_rd_known[t + 2] = shadow_known[rd_addr_hist[t - 1]];
        exp_rd_word[t + 2]  = shadow[rd_addr_hist[t - 1]];
      end else begin
        exp_rd_zero[t + 2]  = 1'b1;
        exp_rd_known[t + 2] = 1'b0;
      end
      rd_hit_hist.delete(t - 1);
      rd_addr_hist.delete(t - 1);
    end

    if (buffer.size() > most_buffered) begin
      most_buffered = buffer.size();
    end

    urgent_expect = 1'b0;
    for (int i = 0; i < buffer.size(); i++) begin
      if (t >= buffer[i].arrival + URGENT_WAIT) begin
        urgent_expect = 1'b1;
      end
    end

    pick = -1;
    for (int i = 0; i < buffer.size(); i++) begin
      if (pick < 0 && int'(^buffer[i].addr) != read_bank) begin
        pick = i;
      end
    end
    if (pick >= 0) begin
      shadow[buffer[pick].addr]       = rebuild_matrix[buffer[pick].vector];
      shadow_known[buffer[pick].addr] = 1'b1;
      if (t - buffer[pick].arrival > longest_wait) begin
        longest_wait = t - buffer[pick].arrival;
      end
      buffer.delete(pick);
      rebuild_done++;
    end

    if (rst_first) begin
      buffer.delete();
      in_flight.delete();
    end
  endtask

  // PER-CYCLE CHECKS AND DRIVERS
  // Outputs are sampled and inputs driven on the falling edge, so that the rising edge sees settled values.
  int     cycles_after_reset = 0;

  always @(negedge clk) begin
    if (rst_q) begin
      cycles_after_reset = 0;
    end else begin
      cycles_after_reset++;
    end

    model_step();

    // wr_urgent every cycle
    if (cycles_after_reset > 2 || rst_first) begin
      if (wr_urgent !== urgent_expect) begin
        fail($sformatf("wr_urgent %b, expected %b (%0d buffered)", wr_urgent, urgent_expect, buffer.size()));
      end
    end

    // rd_data every cycle
    if (exp_rd_zero.exists(cycle)) begin
      if (exp_rd_zero[cycle] && rd_data !== '0) begin
        fail("rd_data not zero without a read of this partition");
      end
      if (exp_rd_known[cycle] && rd_data !== exp_rd_word[cycle]) begin
        fail($sformatf("rd_data %h, expected %h", rd_data[63:0], exp_rd_word[cycle][63:0]));
      end
      exp_rd_zero.delete(cycle);
      exp_rd_known.delete(cycle);
      exp_rd_word.delete(cycle);
    end else if (cycles_after_reset > 4 && rd_data !== '0) begin
      fail("rd_data not zero in a cycle without a read");
    end

    // compressed tones
    if (cout_valid === 1'b1) begin
      if (comp_expect.size() == 0) begin
        fail($sformatf("compressed tone %h with none expected", cout_data));
      end else begin
        int v;
        v = comp_expect.pop_front();
        if (cout_data !== comp_angles[v]) begin
          fail($sformatf("compressed tone %h, expected %h (vector %0d)", cout_data, comp_angles[v], v));
        end
        cout_seen++;
        if (timing) begin
          done_cycle.push_back(cycle);
          done_ns.push_back($realtime);
          done_rebuild.push_back(1'b0);
        end
        if (!rst_first) begin
          cout_owed++;
        end
      end
    end else if (cout_valid !== 1'b0 && cycles_after_reset > 2) begin
      fail("cout_valid unknown");
    end

    // credits returned by the partition
    if (rst_q) begin
      cin_credits = CIN_CREDITS;
      rin_credits = RIN_CREDITS;
      comp_sent.delete();
      rin_sent.delete();
      cout_owed  = 0;
      cout_delay = 0;
    end else begin
      if (cin_credit === 1'b1) begin
        cin_credits++;
        if (comp_sent.size() == 0) begin
          fail("cin_credit without a tone");
        end else begin
          comp_expect.push_back(comp_sent.pop_front());
        end
      end
      if (rin_credit === 1'b1) begin
        rin_credits++;
        if (rin_sent.size() == 0) begin
          fail("rin_credit without a tone");
        end else begin
          rebuild_t item;
          item = rin_sent.pop_front();
          item.arrival = cycle + REBUILD_ARRIVAL;
          in_flight.push_back(item);
        end
      end
      if (cin_credits > CIN_CREDITS || rin_credits > RIN_CREDITS) begin
        fail("more credits than entries");
      end
    end
    if (rst_first) begin
      comp_expect.delete();
    end

    drive_inputs();

    urgent_top = wr_urgent;
  end

  task automatic drive_inputs();
    bit  hit;
    bit  gap;
    int  bank;
    logic [ADDR_BITS-1:0] a;

    cin_valid   = 1'b0;
    rin_valid   = 1'b0;
    cout_credit = 1'b0;
    rd_valid    = 1'b0;
    rd_hit_hist[cycle]  = 1'b0;
    rd_addr_hist[cycle] = '0;

    if (!rst_n || rst_q || !sending) begin
      return;
    end

    if (comp_pending.size() != 0 && cin_credits > 0) begin
      int v;
      v = comp_pending.pop_front();
      cin_valid = 1'b1;
      cin_data  = comp_matrix[v];
      comp_sent.push_back(v);
      cin_credits--;
    end

    if (rin_pending.size() != 0 && rin_credits > 0) begin
      rebuild_t item;
      item = rin_pending.pop_front();
      rin_valid = 1'b1;
      rin_data  = rebuild_angles[item.vector];
      rin_addr  = item.addr;
      rin_sent.push_back(item);
      rin_credits--;
    end

    if (cout_owed > 0) begin
      if (cout_delay == 0) begin
        cout_credit = 1'b1;
        cout_owed--;
        cout_delay = cout_hold == 0 ? 0 : $urandom_range(cout_hold);
      end else begin
        cout_delay--;
      end
    end

    // read port
    hit  = 1'b0;
    bank = 0;
    case (read_mode)
      1: begin
        hit  = 1'b1;
        bank = 0;
      end
      2: begin
        hit  = 1'b1;
        bank = 1;
      end
      3: begin
        if ($urandom_range(999) < 8) begin
          run_bank = !run_bank;
        end
        hit  = $urandom_range(99) < read_hit_pct;
        bank = int'(run_bank);
      end
      4: begin
        hit = 1'b0;
      end
      7: begin
        hit  = $urandom_range(3) == 0;
        bank = $urandom_range(1);
      end
      6: begin
        if (buffer.size() == 0) begin
          bank = $urandom_range(1);
          hit  = 1'b1;
        end else begin
          int roll;
          roll = $urandom_range(999);
          bank = int'(^buffer[0].addr);
          hit  = roll >= 5;
          if (roll >= 5 && roll < 15) begin
            bank = 1 - bank;
          end
        end
        if (!hit) begin
          rd_hit_hist[cycle] = 1'b0;
          return;
        end
      end
      5: begin
        if (churn_left == 0) begin
          churn_free = $urandom_range(3) == 0;
          churn_left = churn_free ? 1 + $urandom_range(3) : 20 + $urandom_range(180);
          run_bank   = $urandom_range(1);
        end
        churn_left--;
        hit  = !churn_free && $urandom_range(99) >= 2;
        bank = int'(run_bank);
        if (!hit) begin
          rd_hit_hist[cycle] = 1'b0;
          return;
        end
      end
      default: begin
      end
    endcase

    gap = 1'b0;
    if (read_mode != 0) begin
      if (gap_rule && !gap_hold && urgent_top && cycle - last_gap >= P) begin
        gap = 1'b1;
      end
      if (!gap_rule && !gap_hold && read_mode != 6 && buffer.size() >= WB_DEPTH - 2) begin
        gap = 1'b1;
      end

      // A full shuffle fills all eight slots. Rebuilt words arrive at least P cycles apart, so a full
      // buffer has a slot free again before the next one.
      if (!gap_rule && !gap_hold && read_mode == 6 && buffer.size() >= (shuffle_full ? WB_DEPTH : WB_DEPTH - 1)) begin
        gap = 1'b1;
      end
    end

    if (sweep.size() != 0) begin
      a = ADDR_BITS'(sweep.pop_front());
      rd_valid = 1'b1;
      rd_index = {a, 2'(PART)};
      rd_hit_hist[cycle]  = 1'b1;
      rd_addr_hist[cycle] = a;
      return;
    end

    if (gap) begin
      last_gap = cycle;
      gaps_given++;
      return;
    end

    if (read_mode == 0) begin
      return;
    end

    a = bank_address(bank, $urandom_range(511));
    if ($urandom_range(3) != 0) begin
      a = bank_address(bank, watch_address());
    end
    rd_valid = 1'b1;
    if (hit) begin
      rd_index = {a, 2'(PART)};
    end else begin
      rd_index = {a, 2'(PART + 1 + $urandom_range(2))};
    end
    rd_hit_hist[cycle]  = hit;
    rd_addr_hist[cycle] = a;
    if (hit && timing) begin
      reads_here++;
    end
  endtask


  function automatic int watch_address();
    if (watch.size() == 0) begin
      return $urandom_range(511);
    end
    return watch[$urandom_range(watch.size() - 1)];
  endfunction

  // HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((rin_pending.size() + rin_sent.size() + in_flight.size() + buffer.size() +
            comp_pending.size() + comp_sent.size() + comp_expect.size() != 0 || cout_owed != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain: %0d rebuilds, %0d tones left", rin_pending.size() + rin_sent.size() +
                     in_flight.size() + buffer.size(), comp_pending.size() + comp_sent.size() + comp_expect.size()));
    end
  endtask

  task automatic send_rebuild(input int vector, input logic [ADDR_BITS-1:0] addr);
    rebuild_t item;
    item.vector  = vector;
    item.addr    = addr;
    item.arrival = 0;
    rin_pending.push_back(item);
    watch.push_back(int'(addr));
  endtask


  task automatic read_back_all();
    for (int i = 0; i < watch.size(); i++) begin
      sweep.push_back(watch[i]);
    end
    while (sweep.size() != 0) begin
      @(negedge clk);
    end
    wait_cycles(6);
  endtask

  // TESTS
  // Sustained workload: both inputs are kept full, so a tone is admitted every P cycles with the
  // directions alternating, the packer returns every credit at once and the precoder reads every
  // cycle over all four partitions, with free cycles only as the top gives them. The rate is taken
  // between completions, away from the start and the drain.
  task automatic test_workload(input int tones);
    int  skip;
    int  span;
    int  rebuilt;
    real slots_per_tone;

    read_mode = 7;
    gap_rule  = 1'b1;
    gap_hold  = 1'b0;
    cout_hold = 0;
    for (int i = 0; i < tones; i++) begin
      send_rebuild(1 + i % rebuild_count, ADDR_BITS'($urandom_range(511)));
      comp_pending.push_back(1 + i % comp_count);
    end
    timing = 1'b1;
    wait_idle(tones * 2 * P + 2000);
    timing    = 1'b0;
    read_mode = 0;
    read_back_all();
    watch.delete();

    if (done_cycle.size() != 2 * tones) begin
      fail($sformatf("workload: %0d tones completed, expected %0d", done_cycle.size(), 2 * tones));
      return;
    end

    // An even span holds as many tones of each direction.
    skip = 8;
    span = (done_cycle.size() - 2 * skip) / 2 * 2;
    rebuilt = 0;
    for (int i = skip; i < skip + span; i++) begin
      rebuilt += int'(done_rebuild[i]);
    end
    slots_per_tone = real'(csx_sched_pkg::L) * real'(done_cycle[skip + span] - done_cycle[skip]) / real'(span);

    $display("workload: %0d tones (%0d rebuilt) completed in %0d cycles, %0d reads of this partition, %0d free cycles",
             span, rebuilt, done_cycle[skip + span] - done_cycle[skip], reads_here, gaps_given);
    $display("FIGURE slots_per_tone %0.1f", slots_per_tone);
    $display("FIGURE workload_from_ns %0.1f", done_ns[skip]);
    $display("FIGURE workload_to_ns %0.1f", done_ns[skip + span]);
    if (rebuilt != span / 2) begin
      fail($sformatf("workload: %0d of %0d tones rebuilt, the directions did not alternate", rebuilt, span));
    end
    if (slots_per_tone > real'(csx_sched_pkg::L * P)) begin
      fail($sformatf("throughput: %0.1f slots per tone, more than %0d", slots_per_tone, csx_sched_pkg::L * P));
    end
    if (reads_here < span * P / 8) begin
      fail($sformatf("workload: only %0d reads of this partition", reads_here));
    end
  endtask

  // Eight words of one bank fill every buffer slot under a hammer on that bank, with repeated addresses
  // whose newer word must win. Free cycles then follow the top's rule and drain the slots in age order.
  task automatic test_deep(input int bank, input int count);
    logic [ADDR_BITS-1:0] a [5];
    int order [8] = '{0, 1, 2, 0, 3, 1, 4, 0};
    for (int i = 0; i < 5; i++) begin
      a[i] = bank_address(bank, $urandom_range(511));
    end
    read_mode = bank == 0 ? 1 : 2;
    gap_rule  = 1'b1;
    gap_hold  = 1'b1;
    for (int i = 0; i < count; i++) begin
      send_rebuild(2 + $urandom_range(rebuild_count - 3), a[order[i]]);
    end
    while (rin_pending.size() + rin_sent.size() + in_flight.size() != 0) begin
      @(negedge clk);
    end
    if (buffer.size() != count) begin
      fail($sformatf("%0d words buffered, expected %0d", buffer.size(), count));
    end
    wait_cycles(3 * P);
    gap_hold = 1'b0;
    wait_idle(40 * P);
    read_back_all();
    watch.delete();
  endtask

  // Full-rate reconstruction and compression under a single-bank hammer, with free cycles only as the
  // top gives them.
  task automatic test_hammer(input int bank, input int tones);
    read_mode = bank == 0 ? 1 : 2;
    gap_rule  = 1'b1;
    gap_hold  = 1'b0;
    for (int i = 0; i < tones; i++) begin
      send_rebuild(2 + $urandom_range(rebuild_count - 3), bank_address($urandom_range(1), $urandom_range(15) * 32 + 5));
      if (i % 3 == 0) begin
        comp_pending.push_back(1 + $urandom_range(comp_count - 1));
      end
    end
    wait_idle(tones * 3 * P + 1000);
    read_back_all();
    watch.delete();
  endtask

  // Full-rate reconstruction into a dozen addresses while the read hammer dwells on one bank, then on
  // the other, with short free runs between. Words of both banks stay buffered together and the slots
  // fill and empty out of index order.
  task automatic test_churn(input int tones);
    logic [ADDR_BITS-1:0] pool [12];
    for (int i = 0; i < 12; i++) begin
      pool[i] = bank_address(i % 2, $urandom_range(511));
    end
    read_mode = 5;
    gap_rule  = 1'b0;
    gap_hold  = 1'b0;
    for (int i = 0; i < tones; i++) begin
      send_rebuild(2 + $urandom_range(rebuild_count - 3), pool[$urandom_range(11)]);
    end
    wait_idle(tones * 2 * P + 2000);
    read_back_all();
    watch.delete();
  endtask

  // The read port mostly blocks the bank of the oldest buffered word, so that younger words of the
  // other bank are written past it and both banks keep words in slots of mixed age.
  task automatic test_shuffle(input int tones);
    logic [ADDR_BITS-1:0] pool [12];
    for (int i = 0; i < 12; i++) begin
      pool[i] = bank_address(i % 2, $urandom_range(511));
    end
    read_mode = 6;
    gap_rule  = 1'b0;
    gap_hold  = 1'b0;
    for (int i = 0; i < tones; i++) begin
      send_rebuild(2 + $urandom_range(rebuild_count - 3), pool[$urandom_range(11)]);
    end
    wait_idle(tones * 2 * P + 2000);
    read_back_all();
    watch.delete();
  endtask

  // Random reads with long runs on one bank, both directions in flight and a slow packer.
  task automatic test_stress(input int tones);
    read_mode    = 3;
    gap_rule     = 1'b0;
    gap_hold     = 1'b0;
    cout_hold    = 40;
    for (int i = 0; i < tones; i++) begin
      send_rebuild(2 + $urandom_range(rebuild_count - 3), ADDR_BITS'($urandom_range(31) * 16 + $urandom_range(1)));
      comp_pending.push_back(1 + $urandom_range(comp_count - 1));
    end
    wait_idle(tones * 4 * P + 2000);
    read_back_all();
    watch.delete();
    cout_hold = 0;
  endtask

  // Matrices with exact zero parts, whose angles are ill-defined: the anti-identity, a sparse example and
  // phased column permutations of the identity, interleaved with rebuilt tones. The sparse run goes on
  // with shuffle traffic, so that the bench keeps to its twelve runs.
  task automatic test_sparse();
    $readmemh("tests/cases/comp_sparse_matrix.hex", comp_matrix);
    $readmemh("tests/cases/comp_sparse_angles.hex", comp_angles);
    comp_count = int'(comp_matrix[0]);
    read_mode = 0;
    for (int v = 1; v <= comp_count; v++) begin
      comp_pending.push_back(v);
      send_rebuild(1 + v % rebuild_count, ADDR_BITS'($urandom_range(511)));
    end
    wait_idle(comp_count * 2 * P + 2000);
    read_back_all();
    watch.delete();
    if (cout_seen != comp_count) begin
      fail($sformatf("sparse: %0d of %0d matrices compressed", cout_seen, comp_count));
    end
  endtask

  // Fill a set of addresses of both banks with known words, with no read in the way.
  task automatic fill(input int count);
    read_mode = 0;
    for (int i = 0; i < count; i++) begin
      send_rebuild(2 + $urandom_range(rebuild_count - 3), bank_address(i % 2, $urandom_range(511)));
    end
    wait_idle(count * 2 * P + 1000);
  endtask

  // Resets in mid-traffic, some aimed at the cycle in which a tone finishes or is admitted. Nothing
  // admitted before a reset may leave the partition after it, as a compressed tone or as a store write.
  longint comp_credit_cycle = -1;
  longint rin_credit_cycle  = -1;

  always @(negedge clk) begin
    if (!rst_q && cin_credit === 1'b1) begin
      comp_credit_cycle = cycle;
    end
    if (!rst_q && rin_credit === 1'b1) begin
      rin_credit_cycle = cycle;
    end
  end

  task automatic pulse_reset(input longint internal_cycle, input int length);
    while (cycle < internal_cycle - 1) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic test_reset(input int rounds);
    int      aim;
    int      length;
    longint  mark;
    fill(16);
    for (int r = 0; r < rounds; r++) begin
      read_mode = 3;
      gap_rule  = 1'b0;
      cout_hold = r % 3 == 0 ? 30 : 0;
      for (int i = 0; i < 6; i++) begin
        send_rebuild(2 + $urandom_range(rebuild_count - 3), ADDR_BITS'(watch[$urandom_range(watch.size() - 1)]));
        comp_pending.push_back(1 + $urandom_range(comp_count - 1));
      end
      aim    = r % 6;
      length = r % 4 == 3 ? 1 + $urandom_range(8) : 1;
      comp_credit_cycle = -1;
      rin_credit_cycle  = -1;
      case (aim)
        0: begin
          while (comp_credit_cycle < 0) @(negedge clk);
          mark = comp_credit_cycle;
          wait_cycles($urandom_range(3 * P));
          if (comp_credit_cycle + COMP_SAMPLE > cycle + 2) begin
            pulse_reset(comp_credit_cycle + COMP_SAMPLE, length);
          end else begin
            pulse_reset(mark + COMP_SAMPLE, length);
          end
        end
        1: begin
          while (rin_credit_cycle < 0) @(negedge clk);
          pulse_reset(rin_credit_cycle + REBUILD_ARRIVAL - 1 + $urandom_range(2), length);
        end
        2: begin
          while (comp_credit_cycle < 0) @(negedge clk);
          pulse_reset(comp_credit_cycle + COMP_SAMPLE + 1, length);
        end
        3: begin
          while (rin_credit_cycle < 0) @(negedge clk);
          pulse_reset(rin_credit_cycle + $urandom_range(2), length);
        end
        4: begin
          while (comp_credit_cycle < 0) @(negedge clk);
          pulse_reset(comp_credit_cycle + COMP_SAMPLE - 1 + $urandom_range(2), length);
        end
        default: begin
          pulse_reset(cycle + 2 + $urandom_range(10 * P), length);
        end
      endcase
      wait_cycles(3);
      wait_idle(20 * P + 2000);
      read_back_all();
    end
    watch.delete();
  endtask

  // Three March runs: a clean one, then two with a few SRAM cycles taken away by a short drop of
  // bist_mode, losing a write of ones and then a write of zeros. Every SRAM must report the loss.
  task automatic bist_run(input int lost_op, input logic [5:0] expect_fail, input string fault = "");
    longint start;
    @(negedge clk);
    bist_start = 1'b1;
    start = cycle;
    @(negedge clk);
    bist_start = 1'b0;
    while (cycle < start + BIST_CYCLES) begin
      if (lost_op >= 0 && cycle == start + BIST_OP_DELAY + lost_op) begin
        bist_mode = 1'b0;
      end
      if (lost_op >= 0 && cycle == start + BIST_OP_DELAY + lost_op + 2) begin
        bist_mode = 1'b1;
      end
      if (bist_done !== 1'b0 && cycle > start + 1) begin
        fail($sformatf("bist_done %b before the end of the run", bist_done));
      end
      @(negedge clk);
    end
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done %b, %0d cycles after bist_start", bist_done, cycle - start));
    end
    if (bist_fail !== expect_fail) begin
      fail($sformatf("bist_fail %b, expected %b%s", bist_fail, expect_fail, fault));
    end
    wait_cycles(20);
    if (bist_done !== 1'b1 || bist_fail !== expect_fail) begin
      fail("BIST result did not hold");
    end
  endtask

  // A fold flop of the March engine shows that it reports only through a failing read in its own
  // group of 8 bits, and bist_fail has one bit per SRAM. One stuck cell in the same group of every
  // SRAM therefore tests six flops a run, and 16 runs for each stuck value test them all.
  task automatic bist_stuck_sweep();
    for (int value = 1; value >= 0; value--) begin
      for (int group = 0; group < 16; group++) begin
        fakeram_fault_pkg::sram     = "";
        fakeram_fault_pkg::address  = 17 * group;
        fakeram_fault_pkg::position = 8 * group + group % 8;
        fakeram_fault_pkg::value    = 1'(value);
        fakeram_fault_pkg::enable   = 1'b1;
        bist_run(-1, 6'b111111, $sformatf(" with bit %0d of word %0d stuck at %0d",
                                           fakeram_fault_pkg::position, fakeram_fault_pkg::address, value));
      end
    end
    fakeram_fault_pkg::enable = 1'b0;
  endtask

  // Reads every word through the functional port after a March run. A run leaves zeros in every
  // row but the one given, which keeps ones (-1 for none).
  task automatic check_march_rows(input int ones_row);
    logic [ADDR_BITS-1:0] a;
    bist_mode = 1'b0;
    sending   = 1;
    wait_cycles(4);
    for (int i = 0; i < 512; i++) begin
      a = ADDR_BITS'(i);
      shadow[i]       = int'(a[ADDR_BITS-1:1]) == ones_row ? '1 : '0;
      shadow_known[i] = 1'b1;
      sweep.push_back(i);
    end
    while (sweep.size() != 0) begin
      @(negedge clk);
    end
    wait_cycles(6);
    sending   = 0;
    bist_mode = 1'b1;
    wait_cycles(4);
  endtask

  task automatic test_bist();
    sending   = 0;
    read_mode = 0;
    @(negedge clk);
    rst_n     = 1'b0;
    bist_mode = 1'b1;
    wait_cycles(4);
    bist_run(-1, 6'b000000);
    bist_run(-1, 6'b000000);
    bist_stuck_sweep();

    // The engine runs out of the functional reset, so that bist_mode can drop without resetting it.
    rst_n = 1'b1;
    wait_cycles(4);
    bist_run(256 + 2 * 70, 6'b111111);
    bist_run(768 + 2 * 90, 6'b111111);
    bist_run(-1, 6'b000000);
    check_march_rows(-1);

    // A write of zeros lost in the last read-write element (down, row 255 - 40) leaves a row of ones,
    // because the final element only reads.
    bist_run(1792 + 2 * 40, 6'b111111);
    check_march_rows(255 - 40);

    @(negedge clk);
    bist_mode = 1'b0;
    rst_n     = 1'b0;
    for (int a = 0; a < 512; a++) begin
      shadow_known[a] = 1'b0;
    end
    wait_cycles(4);
    rst_n   = 1'b1;
    sending = 1;
    wait_cycles(4);
    fill(8);
    read_back_all();
  endtask

  // Functional traffic and reads while bist_start pulses. The March engine then runs without its
  // mode, and must leave the SRAMs and every functional output alone.
  task automatic test_bist_functional();
    fill(24);
    read_mode = 3;
    gap_rule  = 1'b0;
    for (int i = 0; i < 12; i++) begin
      send_rebuild(2 + $urandom_range(rebuild_count - 3), ADDR_BITS'(watch[$urandom_range(watch.size() - 1)]));
      comp_pending.push_back(1 + $urandom_range(comp_count - 1));
    end
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
      wait_cycles(k == 3 ? BIST_CYCLES + 100 : 200 + $urandom_range(400));
    end
    wait_idle(40 * P + 1000);
    read_back_all();
  endtask

  initial begin
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(4);

    case (test)
      "workload": begin
        test_workload(120);
      end
      "sparse": begin
        test_sparse();
        test_shuffle(300);
      end
      "deep": begin
        test_deep(0, 8);
        test_deep(1, 8);
        for (int count = 1; count <= WB_DEPTH; count++) begin
          test_deep(count % 2, count);
        end
        shuffle_full = 1'b1;
        test_shuffle(150);
      end
      "shuffle": begin
        test_shuffle(300);
      end
      "churn": begin
        test_churn(160);
      end
      "hammer": begin
        test_hammer(0, 24);
        test_hammer(1, 12);
      end
      "stress": begin
        test_stress(40);
      end
      "reset": begin
        test_reset(18);
      end
      "bist": begin
        test_bist();
        test_bist_functional();
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    wait_cycles(10);
    if (errors == 0) begin
      $display("%s: %0d rebuilt words, %0d compressed tones, %0d free cycles, %0d words buffered at most, longest wait %0d",
               test, rebuild_done, cout_seen, gaps_given, most_buffered, longest_wait);
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200000.0 * period_ns);
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
