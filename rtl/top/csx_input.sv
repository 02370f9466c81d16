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
  output logic          snd_valid,
  input  logic          snd_ready,
  output logic          snd_first,    // opens a sounding for snd_slot
  output logic          snd_last,     // closes the sounding after snd_count kept tones
  output logic [5:0]    snd_slot,
  output logic [12:0]   snd_count
);

  localparam int QUEUE_DEPTH = 3;
  localparam int EVENT_DEPTH = 4;
  localparam int CIN_CREDITS = 2;

  // PORT REGISTERS
  logic         pin_valid;
  logic         pin_ready;
  logic [383:0] pin_data;
  logic [11:0]  pin_tone;
  logic         pin_first;
  logic         pin_last;
  logic [5:0]   pin_slot;
  logic         ready_q;
  logic         pin_taken;

  always_ff @(posedge clk) begin
    pin_valid <= ch_valid;
    pin_data  <= ch_data;
    pin_tone  <= ch_tone;
    pin_first <= ch_first;
    pin_last  <= ch_last;
    pin_slot  <= ch_slot;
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
  logic [7:0] range_hit;
  logic [7:0] extra_hit;
  logic       keep;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [11:0] first;
      logic [11:0] last;
      first = cfg_range_first[12*k +: 12];
      last  = cfg_range_last[12*k +: 12];
      range_hit[k] = cfg_range_en[k]
                   && $signed(pin_tone) >= $signed(first)
                   && $signed(pin_tone) <= $signed(last)
                   && pin_tone[1:0] == first[1:0]
                   && (!cfg_ng16 || pin_tone[3:2] == first[3:2]);
      extra_hit[k] = cfg_extra_en[k] && pin_tone == cfg_extra[12*k +: 12];
    end
  end

  assign keep = |range_hit || |extra_hit;

  // TONE QUEUE
  // Tones that are dropped and carry no sounding boundary never enter the queue.
  logic [383:0] queue_data  [QUEUE_DEPTH];
  logic         queue_keep  [QUEUE_DEPTH];
  logic         queue_first [QUEUE_DEPTH];
  logic         queue_last  [QUEUE_DEPTH];
  logic [5:0]   queue_slot  [QUEUE_DEPTH];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [1:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic [1:0]   queue_count_next;

  assign queue_push = pin_taken && (keep || pin_first || pin_last);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail]  <= pin_data;
      queue_keep[queue_tail]  <= keep;
      queue_first[queue_tail] <= pin_first;
      queue_last[queue_tail]  <= pin_last;
      queue_slot[queue_tail]  <= pin_slot;
    end
  end

  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      queue_count <= queue_count_next;
    end
  end

  // READY
  // Because ch_ready is registered, a tone may still arrive in the cycle after it falls. Room is kept for
  // the tone in the port register and for one more.
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= func_ready_en && (3'(queue_count_next) + 3'(ch_ready) + 3'd1 <= 3'(QUEUE_DEPTH));
  end

  // SOUNDING EVENT QUEUE
  logic        event_push;
  logic        event_push_first;
  logic        event_push_last;
  logic [5:0]  event_push_slot;
  logic [12:0] event_push_count;
  logic        event_first [EVENT_DEPTH];
  logic        event_last  [EVENT_DEPTH];
  logic [5:0]  event_slot  [EVENT_DEPTH];
  logic [12:0] event_count [EVENT_DEPTH];
  logic [1:0]  event_head;
  logic [1:0]  event_tail;
  logic [2:0]  event_used;
  logic        event_space;
  logic        event_pop;

  assign event_space = event_used != 3'(EVENT_DEPTH);
  assign event_pop   = snd_valid && snd_ready;

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_first[event_tail] <= event_push_first;
      event_last[event_tail]  <= event_push_last;
      event_slot[event_tail]  <= event_push_slot;
      event_count[event_tail] <= event_push_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_head <= '0;
      event_tail <= '0;
      event_used <= '0;
    end else begin
      if (event_push)
        event_tail <= event_tail + 2'd1;
      if (event_pop)
        event_head <= event_head + 2'd1;
      event_used <= event_used + 3'(event_push) - 3'(event_pop);
    end
  end

  assign snd_valid = event_used != 3'd0;
  assign snd_first = event_first[event_head];
  assign snd_last  = event_last[event_head];
  assign snd_slot  = event_slot[event_head];
  assign snd_count = event_count[event_head];

  // DISTRIBUTION
  // A first tone that arrives while a sounding is still open closes that sounding in one cycle and is
  // handled in the next. The packer then sees opening and closing events strictly in turn.
  logic         sounding_open;
  logic [12:0]  kept_count;
  logic [1:0]   credits [4];
  logic [3:0]   credit_pulse;
  logic         head_valid;
  logic         head_keep;
  logic         head_first;
  logic         head_last;
  logic         close_early;
  logic         opening;
  logic [12:0]  tone_g;
  logic [1:0]   target;
  logic         credit_ok;
  logic         event_ok;
  logic         dispatch;

  assign head_valid = queue_count != 2'd0;
  assign head_keep  = queue_keep[queue_head];
  assign head_first = queue_first[queue_head];
  assign head_last  = queue_last[queue_head];

  assign close_early = head_valid && head_first && sounding_open;
  assign opening     = head_first || !sounding_open;
  assign tone_g      = opening ? 13'd0 : kept_count;
  assign target      = tone_g[1:0];
  assign credit_ok   = !head_keep || credits[target] != 2'd0;
  assign event_ok    = !(opening || head_last) || event_space;
  assign queue_pop   = head_valid && !close_early && credit_ok && event_ok;
  assign dispatch    = queue_pop && head_keep;

  always_comb begin
    event_push       = 1'b0;
    event_push_first = 1'b0;
    event_push_last  = 1'b0;
    event_push_slot  = queue_slot[queue_head];
    event_push_count = tone_g + 13'(head_keep);
    if (close_early) begin
      event_push       = event_space;
      event_push_last  = 1'b1;
      event_push_count = kept_count;
    end else if (queue_pop) begin
      event_push       = opening || head_last;
      event_push_first = opening;
      event_push_last  = head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sounding_open <= 1'b0;
      kept_count    <= '0;
    end else if (close_early) begin
      if (event_space)
        sounding_open <= 1'b0;
    end else if (queue_pop) begin
      sounding_open <= !head_last;
      kept_count    <= tone_g + 13'(head_keep);
    end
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

  always_ff @(posedge clk) begin
    if (dispatch)
      part_cin_data <= queue_data[queue_head];
  end

endmodule
