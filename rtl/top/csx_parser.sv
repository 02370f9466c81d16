// Frame parser: receive buffer, frame checks, directory lookup and tone distribution to the partitions.
module csx_parser (
  input  logic          clk,
  input  logic          rst,
  input  logic          func_ready_en,
  input  logic          test_mode,
  input  logic          dir_busy,

  // RECEIVE STREAM
  input  logic          rx_tvalid,
  output logic          rx_tready,
  input  logic [127:0]  rx_tdata,
  input  logic          rx_tlast,

  // DIRECTORY LOOKUP
  output logic          lookup_req,
  output logic [5:0]    lookup_slot,
  input  logic          lookup_ack,
  input  logic [27:0]   lookup_entry,

  // PARTITION INPUTS
  output logic [3:0]    part_rin_valid,
  output logic [95:0]   part_rin_data,
  output logic [8:0]    part_rin_addr,
  input  logic [3:0]    part_rin_credit,

  // EVENTS
  output logic          ev_rx_frame,
  output logic          ev_rx_drop_crc,
  output logic          ev_rx_drop_len,
  output logic          ev_rx_drop_dir,

  // BIST
  input  logic          bist_mode,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [127:0]  bist_wdata,
  output logic [255:0]  bist_rdata
);

  localparam int QUEUE_DEPTH = 3;
  localparam int FETCH_DEPTH = 2;
  localparam int RIN_CREDITS = 2;

  // PORT REGISTERS
  logic         pin_valid;
  logic         pin_ready;
  logic [127:0] pin_data;
  logic         pin_last;
  logic         ready_q;
  logic         pin_taken;

  always_ff @(posedge clk) begin
    pin_valid <= rx_tvalid;
    pin_data  <= rx_tdata;
    pin_last  <= rx_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pin_ready <= 1'b0;
    else
      pin_ready <= rx_tready;
  end

  assign rx_tready = ready_q & ~test_mode;
  assign pin_taken = pin_valid & pin_ready;

  // BEAT QUEUE
  // Each beat enters with its share of the CRC already summed and with the frame length its count field
  // would give as a header, because neither fits behind the queue read in one cycle.
  logic [127:0] queue_data [QUEUE_DEPTH];
  logic [31:0]  queue_crc  [QUEUE_DEPTH];
  logic [8:0]   queue_expected  [QUEUE_DEPTH];   // frame length if the beat is a header
  logic         queue_count_bad [QUEUE_DEPTH];
  logic         queue_last [QUEUE_DEPTH];
  logic [31:0]  crc_data_term;
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [1:0]   queue_count;
  logic [1:0]   queue_count_next;
  logic         queue_pop;

  always_ff @(posedge clk) begin
    if (pin_taken) begin
      queue_data[queue_tail] <= pin_data;
      queue_crc[queue_tail]  <= crc_data_term;
      queue_last[queue_tail] <= pin_last;
      queue_expected[queue_tail]  <= 9'd2 + 9'((10'(pin_data[40:32]) * 10'd3 + 10'd3) >> 2);
      queue_count_bad[queue_tail] <= pin_data[40:32] == 9'd0 || pin_data[40:32] > 9'd256;
    end
  end

  assign queue_count_next = queue_count + 2'(pin_taken) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (pin_taken)
        queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      queue_count <= queue_count_next;
    end
  end

  // READY
  // Because rx_tready is registered, a beat may still arrive in the cycle after it falls. Room is kept for
  // the beat in the port register and for one more. The directory busy flag comes from the south strip
  // and is registered first; it is held high from reset, so the extra cycle never opens a gap.
  logic busy_q;

  always_ff @(posedge clk) begin
    if (rst)
      busy_q <= 1'b1;
    else
      busy_q <= dir_busy;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= func_ready_en && !busy_q
              && (3'(queue_count_next) + 3'(rx_tready) + 3'd1 <= 3'(QUEUE_DEPTH));
  end

  // FRAME WRITER
  // A frame takes a buffer at its header beat and keeps it until it is dropped or its last payload beat is
  // read. Beats past the buffer are accepted and discarded up to tlast, and the frame is then dropped for
  // its length.
  logic [127:0] head_data;
  logic         head_last;
  logic         in_frame;
  logic [1:0]   buffer_busy;
  logic [1:0]   buffer_claim;
  logic [1:0]   buffer_release;
  logic         free_buffer;
  logic         write_buffer_sel;
  logic [8:0]   beat_index;
  logic [8:0]   expected_beats;
  logic         count_bad;
  logic [5:0]   header_slot    [2];
  logic [10:0]  header_first_g [2];
  logic [8:0]   header_count   [2];
  logic [8:0]   head_count;
  logic         length_bad;
  logic         beat_write;

  assign head_data   = queue_data[queue_head];
  assign head_last   = queue_last[queue_head];
  assign head_count  = head_data[40:32];
  assign free_buffer = buffer_busy[0];
  assign queue_pop   = queue_count != 2'd0 && (in_frame || !(&buffer_busy));
  assign beat_write  = queue_pop && in_frame && !head_last && beat_index <= 9'd256;
  assign length_bad  = !in_frame || count_bad || beat_index >= 9'd256 || beat_index + 9'd1 != expected_beats;

  always_comb begin
    buffer_claim = '0;
    if (queue_pop && !in_frame)
      buffer_claim[free_buffer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame   <= 1'b0;
      beat_index <= '0;
    end else if (queue_pop) begin
      in_frame <= !head_last;
      if (!in_frame)
        beat_index <= 9'd1;
      else if (beat_index != 9'd511)
        beat_index <= beat_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && !in_frame) begin
      write_buffer_sel            <= free_buffer;
      header_slot[free_buffer]    <= head_data[5:0];
      header_first_g[free_buffer] <= head_data[18:8];
      header_count[free_buffer]   <= head_count;
      count_bad                   <= queue_count_bad[queue_head];
      expected_beats              <= queue_expected[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst)
        buffer_busy[b] <= 1'b0;
      else if (buffer_claim[b])
        buffer_busy[b] <= 1'b1;
      else if (buffer_release[b])
        buffer_busy[b] <= 1'b0;
    end
  end

  // BUFFER WRITE REGISTER
  logic         write_valid;
  logic         write_buffer;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= beat_write;
  end

  // The write fields load every cycle and only count with write_valid, which keeps the queue pop off
  // their enables.
  always_ff @(posedge clk) begin
    write_buffer <= write_buffer_sel;
    write_addr   <= 8'(beat_index - 9'd1);
    write_data   <= head_data;
  end

  // CRC CHECK
  // The CRC register holds the sum over the beats before the one in the check stage, so the last beat
  // compares its own word against it.
  logic         check_valid;
  logic         check_last;
  logic         check_length_bad;
  logic         check_buffer;
  logic [31:0]  check_word;
  logic [31:0]  crc_part;
  logic [31:0]  crc_q;
  logic [31:0]  crc_state_term;

  csx_crc32 u_crc_data (
    .crc_in  (32'd0),
    .data    (pin_data),
    .crc_out (crc_data_term)
  );

  csx_crc32 u_crc_state (
    .crc_in  (crc_q),
    .data    (128'd0),
    .crc_out (crc_state_term)
  );

  always_ff @(posedge clk) begin
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= queue_pop;
  end

  always_ff @(posedge clk) begin
    check_last       <= head_last;
    check_length_bad <= length_bad;
    check_buffer     <= in_frame ? write_buffer_sel : free_buffer;
    check_word       <= head_data[31:0];
    crc_part         <= queue_crc[queue_head];
  end

  always_ff @(posedge clk) begin
    if (rst || (check_valid && check_last))
      crc_q <= '1;
    else if (check_valid)
      crc_q <= crc_state_term ^ crc_part;
  end

  // FRAME STATUS
  logic       status_valid;
  logic       status_length_bad;
  logic       status_crc_bad;
  logic       status_buffer;
  logic       frame_good;

  always_ff @(posedge clk) begin
    if (rst)
      status_valid <= 1'b0;
    else
      status_valid <= check_valid && check_last;
  end

  always_ff @(posedge clk) begin
    if (check_valid && check_last) begin
      status_length_bad <= check_length_bad;
      status_crc_bad    <= ~crc_q != check_word;
      status_buffer     <= check_buffer;
    end
  end

  assign frame_good = status_valid && !status_length_bad && !status_crc_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_rx_drop_len <= 1'b0;
      ev_rx_drop_crc <= 1'b0;
    end else begin
      ev_rx_drop_len <= status_valid && status_length_bad;
      ev_rx_drop_crc <= status_valid && !status_length_bad && status_crc_bad;
    end
  end

  // PARSE QUEUE
  // Checked frames wait here in arrival order, at most one per buffer.
  logic       ready_buffer [2];
  logic [1:0] ready_count;
  logic       ready_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count <= '0;
    end else begin
      ready_count <= ready_count + 2'(frame_good) - 2'(ready_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ready_pop) begin
      ready_buffer[0] <= ready_buffer[1];
      if (frame_good)
        ready_buffer[ready_count == 2'd1 ? 0 : 1] <= status_buffer;
    end else if (frame_good) begin
      ready_buffer[ready_count == 2'd0 ? 0 : 1] <= status_buffer;
    end
  end

  // PARSE CONTROL
  // The next checked frame is looked up and its entry checked while the frame ahead still sends its
  // tones. A frame that passes waits in PARSE_WAIT until the stream is free.
  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_LOOKUP,
    PARSE_CHECK,
    PARSE_WAIT
  } parse_state_t;

  parse_state_t parse_state;
  logic         lookup_start;
  logic         lookup_ack_q;
  logic [27:0]  lookup_entry_q;
  logic         lookup_buffer;
  logic         frame_event;
  logic         drop_dir_event;
  logic         streaming;
  logic         stream_take;
  logic         parse_buffer;   // buffer of the frame being streamed
  logic [11:0]  end_g;          // first_g + count of the frame being checked
  logic [11:0]  end_g_near;
  logic [10:0]  first_g_near;
  logic [10:0]  base_near;
  logic [10:0]  tone_start;     // base + first_g of the frame being checked
  logic [10:0]  tone_start_near;
  logic         start_capture;
  logic         stream_start;
  logic         store_fits;
  logic         store_fits_near;
  logic [11:0]  store_room;     // tones left in the store above end_g
  logic [11:0]  store_room_near;
  logic         entry_ok;
  logic         entry_valid;
  logic         entry_in_limit;
  logic         entry_in_store;
  logic [10:0]  tone_address;
  logic [8:0]   tones_left;
  logic [7:0]   fetch_index;
  logic [7:0]   fetch_left;     // payload beats not yet read
  logic [1:0]   phase;
  logic         emit;
  logic         last_tone;

  assign ready_pop   = parse_state == PARSE_IDLE && ready_count != 2'd0;
  assign stream_take = parse_state == PARSE_WAIT && !streaming;
  assign last_tone   = emit && tones_left == 9'd1;
  assign entry_ok    = entry_valid && entry_in_limit && entry_in_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state    <= PARSE_IDLE;
      lookup_start   <= 1'b0;
      drop_dir_event <= 1'b0;
    end else begin
      lookup_start   <= 1'b0;
      drop_dir_event <= 1'b0;
      case (parse_state)
        PARSE_IDLE: begin
          if (ready_pop) begin
            parse_state  <= PARSE_LOOKUP;
            lookup_start <= 1'b1;
          end
        end
        PARSE_LOOKUP: begin
          if (lookup_ack_q)
            parse_state <= PARSE_CHECK;
        end
        PARSE_CHECK: begin
          parse_state    <= entry_ok ? PARSE_WAIT : PARSE_IDLE;
          drop_dir_event <= !entry_ok;
        end
        default: begin
          if (stream_take)
            parse_state <= PARSE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ready_pop) begin
      lookup_buffer <= ready_buffer[0];
      lookup_slot   <= header_slot[ready_buffer[0]];
    end
  end

  // STREAM CONTROL
  // RX_FRAMES counts a frame when the stream takes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      streaming   <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      streaming   <= stream_take || (streaming && !last_tone);
      frame_event <= stream_take;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_take)
      parse_buffer <= lookup_buffer;
  end

  // ENTRY CHECK
  // The frame end is worked out beside the header registers and carried to the directory answer by
  // plain registers. The near copies settle four cycles after ready_pop, and lookup_ack_q comes eight
  // cycles after it at the earliest. The check registers load every cycle and are read only in
  // PARSE_CHECK, the cycle after lookup_ack_q.
  always_ff @(posedge clk) begin
    end_g           <= 12'(header_first_g[lookup_buffer]) + 12'(header_count[lookup_buffer]);
    store_fits      <= end_g <= 12'd2048;
    store_room      <= 12'd2048 - end_g;
    end_g_near      <= end_g;
    first_g_near    <= header_first_g[lookup_buffer];
    store_fits_near <= store_fits;
    store_room_near <= store_room;
  end

  always_ff @(posedge clk) begin
    entry_valid    <= lookup_entry_q[27];
    entry_in_limit <= end_g_near <= lookup_entry_q[11:0];
    entry_in_store <= store_fits_near && 12'(lookup_entry_q[26:16]) <= store_room_near;
    base_near       <= lookup_entry_q[26:16];
    tone_start      <= base_near + first_g_near;
  end

  // The start address is held from the cycle after PARSE_CHECK until the stream takes the frame,
  // because the directory answer behind it is gone by then.
  always_ff @(posedge clk) begin
    if (rst)
      start_capture <= 1'b0;
    else
      start_capture <= parse_state == PARSE_CHECK;
  end

  always_ff @(posedge clk) begin
    if (start_capture)
      tone_start_near <= tone_start;
  end

  // The checks start with the first reset, since a simulation from a random start means nothing before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst === 1'b1)
      checks_armed <= 1'b1;
  end

  near_copies_settled : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    (parse_state == PARSE_LOOKUP && lookup_ack_q) |->
      end_g_near == 12'(header_first_g[lookup_buffer]) + 12'(header_count[lookup_buffer])
      && store_fits_near == (end_g_near <= 12'd2048) && store_room_near == 12'd2048 - end_g_near);

  // DIRECTORY PORT REGISTERS
  // The directory stands in the south strip. The request and the answer each pass a register with no
  // logic in front of it at this end, and the directory registers them again at its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_req   <= 1'b0;
      lookup_ack_q <= 1'b0;
    end else begin
      lookup_req   <= lookup_start;
      lookup_ack_q <= lookup_ack;
    end
  end

  always_ff @(posedge clk) begin
    lookup_entry_q <= lookup_entry;
  end

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_rx_frame    <= 1'b0;
      ev_rx_drop_dir <= 1'b0;
    end else begin
      ev_rx_frame    <= frame_event;
      ev_rx_drop_dir <= drop_dir_event;
    end
  end

  // PAYLOAD FETCH
  logic [127:0] sram_rdata [2];
  logic [127:0] fetch_data [FETCH_DEPTH];
  logic         fetch_head;
  logic         fetch_tail;
  logic [1:0]   fetch_used;
  logic         fetch_issue;
  logic         fetch_issue_q;
  logic         fetch_pop;

  assign fetch_issue = streaming && fetch_left != 8'd0
                    && fetch_used + 2'(fetch_issue_q) + 2'd1 <= 2'(FETCH_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_issue_q <= 1'b0;
      fetch_head    <= '0;
      fetch_tail    <= '0;
      fetch_used    <= '0;
    end else begin
      fetch_issue_q <= fetch_issue;
      if (fetch_issue_q)
        fetch_tail <= !fetch_tail;
      if (fetch_pop)
        fetch_head <= !fetch_head;
      fetch_used <= fetch_used + 2'(fetch_issue_q) - 2'(fetch_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue_q)
      fetch_data[fetch_tail] <= sram_rdata[parse_buffer];
  end

  always_ff @(posedge clk) begin
    if (stream_take) begin
      fetch_index <= '0;
      fetch_left  <= 8'((11'(header_count[lookup_buffer]) * 11'd3 + 11'd3) >> 2);
    end else if (fetch_issue) begin
      fetch_index <= fetch_index + 8'd1;
      fetch_left  <= fetch_left - 8'd1;
    end
  end

  // BUFFER RELEASE
  // The stream frees its buffer with the last payload read, while the fetch queue and the carry still
  // hold tones, so that the frame after next can arrive and be checked meanwhile.
  always_comb begin
    buffer_release = '0;
    if (status_valid && !frame_good)
      buffer_release[status_buffer] = 1'b1;
    if (parse_state == PARSE_CHECK && !entry_ok)
      buffer_release[lookup_buffer] = 1'b1;
    if (fetch_issue && fetch_left == 8'd1)
      buffer_release[parse_buffer] = 1'b1;
  end

  // TONE UNPACK
  // Four tones come out of three beats. A tone takes one beat from the fetch queue, except the fourth,
  // which is already whole in the carry.
  logic [1:0]   credits [4];
  logic [3:0]   credit_pulse;
  logic [1:0]   target;
  logic [127:0] fetch_head_data;
  logic [95:0]  carry;
  logic [95:0]  tone;
  logic         need_beat;

  assign target          = tone_address[1:0];
  assign fetch_head_data = fetch_data[fetch_head];
  assign need_beat       = phase != 2'd3;
  assign emit            = streaming && tones_left != 9'd0
                        && (!need_beat || fetch_used != 2'd0) && credits[target] != 2'd0;
  assign fetch_pop       = emit && need_beat;

  always_comb begin
    case (phase)
      2'd0: tone = fetch_head_data[95:0];
      2'd1: tone = {fetch_head_data[63:0], carry[31:0]};
      2'd2: tone = {fetch_head_data[31:0], carry[63:0]};
      default: tone = carry;
    endcase
  end

  // The start address crosses from the directory answer in three registers and is loaded in the cycle
  // after the take. The first tone waits for a fetched beat, which comes two cycles later at the earliest.
  always_ff @(posedge clk) begin
    if (rst)
      stream_start <= 1'b0;
    else
      stream_start <= stream_take;
  end

  always_ff @(posedge clk) begin
    if (stream_start)
      tone_address <= tone_start_near;
    else if (emit)
      tone_address <= tone_address + 11'd1;
  end

  start_before_tone : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) stream_start |-> !emit);

  always_ff @(posedge clk) begin
    if (stream_take) begin
      tones_left   <= header_count[lookup_buffer];
      phase        <= '0;
    end else if (emit) begin
      tones_left   <= tones_left - 9'd1;
      phase        <= phase + 2'd1;
      case (phase)
        2'd0: carry <= {64'd0, fetch_head_data[127:96]};
        2'd1: carry <= {32'd0, fetch_head_data[127:64]};
        2'd2: carry <= fetch_head_data[127:32];
        default: carry <= carry;
      endcase
    end
  end

  // PARTITION CREDITS
  always_ff @(posedge clk) begin
    if (rst)
      credit_pulse <= '0;
    else
      credit_pulse <= part_rin_credit;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst)
        credits[p] <= 2'(RIN_CREDITS);
      else
        credits[p] <= credits[p] - 2'(emit && target == 2'(p)) + 2'(credit_pulse[p]);
    end
  end

  // PARTITION BUS
  always_ff @(posedge clk) begin
    if (rst)
      part_rin_valid <= '0;
    else
      part_rin_valid <= emit ? 4'b0001 << target : 4'b0000;
  end

  // The data and address load every cycle, because the partitions take them only with rin_valid.
  always_ff @(posedge clk) begin
    part_rin_data <= tone;
    part_rin_addr <= tone_address[10:2];
  end

  // RECEIVE BUFFER
  logic fetch_read;

  assign fetch_read = fetch_issue;

  for (genvar b = 0; b < 2; b++) begin : g_rxbuf
    logic       write_here;
    logic       read_here;

    assign write_here = write_valid && write_buffer == 1'(b);
    assign read_here  = fetch_read && parse_buffer == 1'(b);

    if (b == 0) begin : g_sram0
      csx_sram_256x128 u_rxbuf0 (
        .clk        (clk),
        .ce         (write_here || read_here),
        .we         (write_here),
        .addr       (write_here ? write_addr : fetch_index),
        .wdata      (write_data),
        .rdata      (sram_rdata[0]),
        .bist_mode  (bist_mode),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata),
        .test_mode  (test_mode)
      );
    end else begin : g_sram1
      csx_sram_256x128 u_rxbuf1 (
        .clk        (clk),
        .ce         (write_here || read_here),
        .we         (write_here),
        .addr       (write_here ? write_addr : fetch_index),
        .wdata      (write_data),
        .rdata      (sram_rdata[1]),
        .bist_mode  (bist_mode),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata),
        .test_mode  (test_mode)
      );
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(write_here && read_here));
  end

  assign bist_rdata = {sram_rdata[1], sram_rdata[0]};

endmodule
