// Channel input stage: port register, tone grouping and credit distribution to the partitions.
module csx_input (
  input  logic          clk,
  input  logic          rst,
  input  logic          func_ready_en,
  input  logic          test_mode,

  // CHANNEL PORT
  input  logic          ch_valid,
  output logic          ch_ready,
  input  logic [383:0]  ch_data,
  input  logic [11:0]   ch_tone,
  input  logic          ch_first,
  input  logic          ch_last,
  input  logic [5:0]    ch_slot,

  // GROUPING CONFIGURATION
  input  logic          cfg_ng16,
  input  logic [95:0]   cfg_range_first,
  input  logic [95:0]   cfg_range_last,
  input  logic [7:0]    cfg_range_en,
  input  logic [95:0]   cfg_extra,
  input  logic [7:0]    cfg_extra_en,

  // PARTITION INPUTS
  output logic [3:0]    part_cin_valid,
  output logic [383:0]  part_cin_data,
  input  logic [3:0]    part_cin_credit,

  // SOUNDING EVENTS TO THE PACKER
  output logic          snd_valid,    // one-cycle pulse: one event
  input  logic          snd_ready,    // one-cycle pulse: one event entry freed in the packer
  output logic          snd_first,    // opens a sounding for snd_slot
  output logic          snd_last,     // closes the sounding after snd_count kept tones
  output logic [5:0]    snd_slot,
  output logic [12:0]   snd_count
);

  localparam int QUEUE_DEPTH  = 5;
  localparam int EVENT_DEPTH  = 4;
  localparam int CIN_CREDITS  = 2;

  // CONFIGURATION REGISTERS
  // The grouping registers only change while no traffic runs, so they are copied here without a
  // handshake and a new setting takes effect one cycle later.
  logic        ng16_q;
  logic [11:0] range_first_q [8];
  logic [11:0] range_last_q  [8];
  logic [7:0]  range_en_q;
  logic [11:0] extra_q       [8];
  logic [7:0]  extra_en_q;

  always_ff @(posedge clk) begin
    ng16_q     <= cfg_ng16;
    range_en_q <= cfg_range_en;
    extra_en_q <= cfg_extra_en;
    for (int k = 0; k < 8; k++) begin
      range_first_q[k] <= cfg_range_first[12*k +: 12];
      range_last_q[k]  <= cfg_range_last[12*k +: 12];
      extra_q[k]       <= cfg_extra[12*k +: 12];
    end
  end

  // PORT REGISTERS
  // The tone is registered twice, one copy for the ranges and one for the extra tones, to halve the
  // load on the long wire from the pin.
  logic         pin_valid;
  logic         pin_ready;
  logic [383:0] pin_data;
  logic [11:0]  pin_tone;
  logic [11:0]  pin_tone_extra;   // copy of pin_tone
  logic         pin_first;
  logic         pin_last;
  logic [5:0]   pin_slot;
  logic         ready_q;
  logic         pin_taken;

  always_ff @(posedge clk) begin
    pin_valid      <= ch_valid;
    pin_data       <= ch_data;
    pin_tone       <= ch_tone;
    pin_tone_extra <= ch_tone;
    pin_first      <= ch_first;
    pin_last       <= ch_last;
    pin_slot       <= ch_slot;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pin_ready <= 1'b0;
    else
      pin_ready <= ch_ready;
  end

  assign ch_ready  = ready_q & ~test_mode;
  assign pin_taken = pin_valid & pin_ready;

  // TONE GROUPING
  // Each range registers its two bound compares and its phase test apart, and only their AND and the
  // OR over ranges and extra tones are left for the cycle after, because the pin register stands far
  // from the compares and its wire takes over a third of the period.
  logic         group_valid;
  logic [383:0] group_data;
  logic         group_first;
  logic         group_last;
  logic [5:0]   group_slot;
  logic [7:0]   group_phase_hit;    // enabled and (t - first) mod Ng == 0
  logic [7:0]   group_above_first;
  logic [7:0]   group_below_last;
  logic [7:0]   group_extra_hit;
  logic [7:0]   phase_hit;
  logic [7:0]   above_first;
  logic [7:0]   below_last;
  logic [7:0]   extra_hit;
  logic [7:0]   range_hit;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      above_first[k] = $signed(pin_tone) >= $signed(range_first_q[k]);
      below_last[k]  = $signed(pin_tone) <= $signed(range_last_q[k]);
      phase_hit[k]   = range_en_q[k]
                     && pin_tone[1:0] == range_first_q[k][1:0]
                     && (!ng16_q || pin_tone[3:2] == range_first_q[k][3:2]);
      extra_hit[k]   = extra_en_q[k] && pin_tone_extra == extra_q[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      group_valid <= 1'b0;
    else
      group_valid <= pin_taken;
  end

  always_ff @(posedge clk) begin
    group_data        <= pin_data;
    group_first       <= pin_first;
    group_last        <= pin_last;
    group_slot        <= pin_slot;
    group_phase_hit   <= phase_hit;
    group_above_first <= above_first;
    group_below_last  <= below_last;
    group_extra_hit   <= extra_hit;
  end

  assign range_hit = group_phase_hit & group_above_first & group_below_last;

  // TONE QUEUE
  // Every grouped tone enters the queue, and a dropped tone without a sounding boundary is only skipped
  // at the head. The push and the occupancy then come from registers and not from the hit compares.
  logic         keep;
  logic [383:0] queue_data  [QUEUE_DEPTH];
  logic         queue_keep  [QUEUE_DEPTH];
  logic         queue_skip  [QUEUE_DEPTH];
  logic         queue_first [QUEUE_DEPTH];
  logic         queue_last  [QUEUE_DEPTH];
  logic [5:0]   queue_slot  [QUEUE_DEPTH];
  logic [2:0]   queue_head;
  logic [QUEUE_DEPTH-1:0] queue_head_select;   // one-hot copy of queue_head for the data read
  logic [2:0]   queue_tail;
  logic [2:0]   queue_count;     // up to QUEUE_DEPTH
  logic         queue_push;
  logic         queue_pop;

  assign keep       = |range_hit || |group_extra_hit;
  assign queue_push = group_valid;

  // The slot at the tail is always free, because ready leaves room for every tone between the port and
  // the queue.
  always_ff @(posedge clk) begin
    if (group_valid) begin
      queue_data[queue_tail]  <= group_data;
      queue_keep[queue_tail]  <= keep;
      queue_skip[queue_tail]  <= !keep && !group_first && !group_last;
      queue_first[queue_tail] <= group_first;
      queue_last[queue_tail]  <= group_last;
      queue_slot[queue_tail]  <= group_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_head_select <= QUEUE_DEPTH'(1);
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      if (queue_pop) begin
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
        queue_head_select <= {queue_head_select[QUEUE_DEPTH-2:0], queue_head_select[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // READY
  // The occupancy counts every tone taken at the port and not yet popped, whichever stage holds it. Pops
  // are subtracted a cycle late to keep the distribution logic out of the ready path, which only
  // overstates the count. Because ch_ready is registered, room is kept for the tone that may arrive in
  // the cycle after it falls and for one more.
  logic [2:0] occupancy;
  logic [2:0] occupancy_next;
  logic       pop_q;

  assign occupancy_next = occupancy + 3'(pin_taken) - 3'(pop_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      pop_q     <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      pop_q     <= queue_pop;
      ready_q   <= func_ready_en && (4'(occupancy_next) + 4'(ch_ready) + 4'd1 <= 4'(QUEUE_DEPTH));
    end
  end

  // The checks start with the first reset, since a simulation from a random start means nothing before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst === 1'b1)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) group_valid |-> queue_count != 3'(QUEUE_DEPTH));

  // DISTRIBUTION
  // A first tone that arrives while a sounding is still open closes that sounding in one cycle and is
  // handled in the next. The packer then sees opening and closing events strictly in turn. A tone
  // without ch_first while no sounding is open, such as the rest of a sounding cut by a reset, is
  // popped without dispatch, event or count, so it cannot start a sounding of its own.
  logic         sounding_open;
  logic [12:0]  kept_count;
  logic [12:0]  kept_count_plus;   // kept_count + 1
  logic [1:0]   credits [4];
  logic [3:0]   credit_pulse;
  logic [2:0]   event_credits;
  logic         event_space;
  logic         head_valid;
  logic         head_keep;
  logic         head_skip;
  logic         head_first;
  logic         head_last;
  logic         head_stray;    // no ch_first and no sounding open
  logic         head_pass;     // popped without event or count
  logic         head_send;     // dispatched to a partition
  logic         close_early;
  logic         opening;
  logic [12:0]  tone_g;
  logic [1:0]   target;
  logic         credit_ok;
  logic         event_ok;
  logic         dispatch;
  logic         event_push;
  logic         event_push_first;
  logic         event_push_last;
  logic [5:0]   event_push_slot;
  logic [12:0]  event_push_count;

  assign head_valid = queue_count != 3'd0;
  assign head_keep  = queue_keep[queue_head];
  assign head_skip  = queue_skip[queue_head];
  assign head_first = queue_first[queue_head];
  assign head_last  = queue_last[queue_head];

  assign head_stray = !head_first && !sounding_open;
  assign head_pass  = head_skip || head_stray;
  assign head_send  = head_keep && !head_stray;

  assign event_space = event_credits != 3'd0;
  assign close_early = head_valid && head_first && sounding_open;
  assign opening     = head_first;
  assign tone_g      = opening ? 13'd0 : kept_count;
  assign target      = tone_g[1:0];
  assign credit_ok   = !head_send || credits[target] != 2'd0;
  assign event_ok    = head_pass || !(opening || head_last) || event_space;
  assign queue_pop   = head_valid && !close_early && credit_ok && event_ok;
  assign dispatch    = queue_pop && head_send;

  assign event_push       = close_early ? event_space : queue_pop && !head_pass && (opening || head_last);
  assign event_push_first = !close_early && opening;
  assign event_push_last  = close_early || head_last;
  assign event_push_slot  = queue_slot[queue_head];

  always_comb begin
    if (close_early || !head_keep)
      event_push_count = opening && !close_early ? 13'd0 : kept_count;
    else
      event_push_count = opening ? 13'd1 : kept_count_plus;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sounding_open   <= 1'b0;
      kept_count      <= '0;
      kept_count_plus <= 13'd1;
    end else if (close_early) begin
      if (event_space)
        sounding_open <= 1'b0;
    end else if (queue_pop && !head_pass) begin
      sounding_open   <= !head_last;
      kept_count      <= event_push_count;
      kept_count_plus <= event_push_count + 13'd1;
    end
  end

  // SOUNDING EVENTS
  // Events cross the die to the packer's own queue through two registers each way, so they are sent
  // against credits rather than a ready.
  logic        event_valid_q;
  logic        event_first_q;
  logic        event_last_q;
  logic [5:0]  event_slot_q;
  logic [12:0] event_count_q;
  logic        event_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid_q  <= 1'b0;
      snd_valid      <= 1'b0;
      event_credit_q <= 1'b0;
      event_credits  <= 3'(EVENT_DEPTH);
    end else begin
      event_valid_q  <= event_push;
      snd_valid      <= event_valid_q;
      event_credit_q <= snd_ready;
      if (event_push && !event_credit_q)
        event_credits <= event_credits - 3'd1;
      else if (!event_push && event_credit_q)
        event_credits <= event_credits + 3'd1;
    end
  end

  // The event fields load every cycle and only count with event_valid_q, which keeps the push decision
  // off their enables.
  always_ff @(posedge clk) begin
    event_first_q <= event_push_first;
    event_last_q  <= event_push_last;
    event_slot_q  <= event_push_slot;
    event_count_q <= event_push_count;
    snd_first     <= event_first_q;
    snd_last  <= event_last_q;
    snd_slot  <= event_slot_q;
    snd_count <= event_count_q;
  end

  // PARTITION CREDITS
  always_ff @(posedge clk) begin
    if (rst)
      credit_pulse <= '0;
    else
      credit_pulse <= part_cin_credit;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst)
        credits[p] <= 2'(CIN_CREDITS);
      else
        credits[p] <= credits[p] - 2'(dispatch && target == 2'(p)) + 2'(credit_pulse[p]);
    end
  end

  // PARTITION BUS
  always_ff @(posedge clk) begin
    if (rst)
      part_cin_valid <= '0;
    else
      part_cin_valid <= dispatch ? 4'b0001 << target : 4'b0000;
  end

  // The data loads every cycle, because the partitions take it only with cin_valid. It is read with the
  // one-hot head, which keeps the wide multiplexer off the binary head of the pop logic.
  always_ff @(posedge clk) begin
    part_cin_data <= '0;
    for (int e = 0; e < QUEUE_DEPTH; e++)
      if (queue_head_select[e])
        part_cin_data <= queue_data[e];
  end

endmodule
