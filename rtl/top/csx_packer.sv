// Frame packer: collects compressed tones in order, frames them in the transmit buffer and sends them.
module csx_packer (
  input  logic          clk,
  input  logic          rst,
  input  logic          func_ready_en,
  input  logic          test_mode,

  // SOUNDING EVENTS
  input  logic          snd_valid,    // one-cycle pulse: one event
  output logic          snd_ready,    // one-cycle pulse: one event entry freed
  input  logic          snd_first,
  input  logic          snd_last,
  input  logic [5:0]    snd_slot,
  input  logic [12:0]   snd_count,

  // PARTITION OUTPUTS
  input  logic [3:0]    part_cout_valid,
  input  logic [383:0]  part_cout_data,
  output logic [3:0]    part_cout_credit,

  // DIRECTORY LOOKUP
  output logic          lookup_req,
  output logic [5:0]    lookup_slot,
  input  logic          lookup_ack,
  input  logic [27:0]   lookup_entry,

  // TRANSMIT STREAM
  output logic          tx_tvalid,
  input  logic          tx_tready,
  output logic [127:0]  tx_tdata,
  output logic          tx_tlast,

  // EVENTS
  output logic          ev_tx_frame,
  output logic          ev_tx_drop_dir,

  // BIST
  input  logic          bist_mode,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [127:0]  bist_wdata,
  output logic [255:0]  bist_rdata
);

  localparam int OUT_DEPTH   = 4;
  localparam int EVENT_DEPTH = 4;

  // PARTITION PORT REGISTERS
  // Partition 0 stands at the far end of the row, so its tones are registered here before any logic.
  logic [3:0]   cout_valid_in;
  logic [383:0] cout_data_in;

  always_ff @(posedge clk) begin
    if (rst)
      cout_valid_in <= '0;
    else
      cout_valid_in <= part_cout_valid;
  end

  always_ff @(posedge clk) begin
    cout_data_in <= part_cout_data;
  end

  // TONE QUEUES
  // Each queue holds four entries, one for each initial output credit of its partition.
  logic [95:0] tone_queue [4][4];
  logic [1:0]  queue_head [4];
  logic [1:0]  queue_tail [4];
  logic [2:0]  queue_used [4];
  logic [3:0]  queue_pop;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (cout_valid_in[p])
        tone_queue[p][queue_tail[p]] <= cout_data_in[96*p +: 96];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst) begin
        queue_head[p] <= '0;
        queue_tail[p] <= '0;
        queue_used[p] <= '0;
      end else begin
        if (cout_valid_in[p])
          queue_tail[p] <= queue_tail[p] + 2'd1;
        if (queue_pop[p])
          queue_head[p] <= queue_head[p] + 2'd1;
        queue_used[p] <= queue_used[p] + 3'(cout_valid_in[p]) - 3'(queue_pop[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      part_cout_credit <= '0;
    else
      part_cout_credit <= queue_pop;
  end

  // SOUNDING EVENTS
  // The input stage sends events against credits from the far side of the die. Each event is registered
  // on arrival and waits in a queue of one entry per credit, and each entry freed goes back as a pulse
  // through two registers.
  logic        event_in_valid;
  logic        event_in_first;
  logic        event_in_last;
  logic [5:0]  event_in_slot;
  logic [12:0] event_in_count;
  logic        event_first [EVENT_DEPTH];
  logic        event_last  [EVENT_DEPTH];
  logic [5:0]  event_slot  [EVENT_DEPTH];
  logic [12:0] event_count [EVENT_DEPTH];
  logic [1:0]  event_head;
  logic [1:0]  event_tail;
  logic [2:0]  event_used;
  logic        event_valid;
  logic        event_is_first;
  logic        event_is_last;
  logic [5:0]  event_head_slot;
  logic [12:0] event_head_count;
  logic        event_take;
  logic        event_credit_q;

  always_ff @(posedge clk) begin
    if (rst)
      event_in_valid <= 1'b0;
    else
      event_in_valid <= snd_valid;
  end

  always_ff @(posedge clk) begin
    event_in_first <= snd_first;
    event_in_last  <= snd_last;
    event_in_slot  <= snd_slot;
    event_in_count <= snd_count;
  end

  always_ff @(posedge clk) begin
    if (event_in_valid) begin
      event_first[event_tail] <= event_in_first;
      event_last[event_tail]  <= event_in_last;
      event_slot[event_tail]  <= event_in_slot;
      event_count[event_tail] <= event_in_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_head     <= '0;
      event_tail     <= '0;
      event_used     <= '0;
      event_credit_q <= 1'b0;
      snd_ready      <= 1'b0;
    end else begin
      if (event_in_valid)
        event_tail <= event_tail + 2'd1;
      if (event_take)
        event_head <= event_head + 2'd1;
      if (event_in_valid && !event_take)
        event_used <= event_used + 3'd1;
      else if (!event_in_valid && event_take)
        event_used <= event_used - 3'd1;
      event_credit_q <= event_take;
      snd_ready      <= event_credit_q;
    end
  end

  // The checks start with the first reset, since a simulation from a random start means nothing before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst === 1'b1)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) event_in_valid |-> event_used != 3'(EVENT_DEPTH));

  assign event_valid      = event_used != 3'd0;
  assign event_is_first   = event_first[event_head];
  assign event_is_last    = event_last[event_head];
  assign event_head_slot  = event_slot[event_head];
  assign event_head_count = event_count[event_head];

  // SOUNDING CONTROL
  typedef enum logic [1:0] {
    SOUNDING_IDLE,
    SOUNDING_LOOKUP,
    SOUNDING_RUN
  } sounding_state_t;

  sounding_state_t sounding_state;
  logic         lookup_start;
  logic         lookup_ack_q;
  logic [27:0]  lookup_entry_q;
  logic         drop_dir_event;
  logic         frame_event;
  logic [5:0]   slot_q;
  logic [5:0]   slot_head_q;    // slot of the event at the head a cycle ago
  logic [5:0]   slot_lookup_q;  // copy of slot_q for the directory
  logic         slot_load;
  logic [12:0]  total_q;        // kept tones of the sounding
  logic         total_known;
  logic         dropping;
  logic [12:0]  tone_g;
  logic [8:0]   frame_tones;
  logic [10:0]  frame_first_g;
  logic [95:0]  carry;
  logic [7:0]   fill_beat;
  logic         fill_buffer;
  logic [1:0]   buffer_full;
  logic [5:0]   header_slot    [2];
  logic [10:0]  header_first_g [2];
  logic [8:0]   header_count   [2];
  logic         sounding_done;
  logic         frame_end;
  logic         frame_close;
  logic [1:0]   source;
  logic [95:0]  tone;
  logic         tone_ready;
  logic         consume;
  logic         tone_valid;
  logic [95:0]  tone_q;
  logic [1:0]   tone_phase;
  logic         beat_write;
  logic [127:0] beat_data;
  logic         buffer_release;

  assign sounding_done = total_known && tone_g == total_q;
  assign source        = tone_g[1:0];
  assign tone          = tone_queue[source][queue_head[source]];
  assign tone_ready    = queue_used[source] != 3'd0;

  // A frame ends at 256 tones (frame_tones[8]) or with the sounding, and closes once the packing stage
  // has taken its last tone.
  assign frame_end   = !dropping && frame_tones != 9'd0 && (frame_tones[8] || sounding_done);
  assign frame_close = sounding_state == SOUNDING_RUN && frame_end && !tone_valid;
  assign consume     = sounding_state == SOUNDING_RUN && !frame_end && !sounding_done && tone_ready
                    && (dropping || !buffer_full[fill_buffer]);

  always_comb begin
    queue_pop = '0;
    if (consume)
      queue_pop[source] = 1'b1;
  end

  always_comb begin
    event_take = 1'b0;
    if (sounding_state == SOUNDING_IDLE)
      event_take = event_valid;
    else
      event_take = event_valid && !total_known && event_is_last && !event_is_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sounding_state <= SOUNDING_IDLE;
      total_known    <= 1'b0;
      drop_dir_event <= 1'b0;
    end else begin
      drop_dir_event <= 1'b0;
      case (sounding_state)
        SOUNDING_IDLE: begin
          if (event_valid && event_is_first) begin
            sounding_state <= SOUNDING_LOOKUP;
            total_known    <= event_is_last;
          end
        end
        SOUNDING_LOOKUP: begin
          if (event_take)
            total_known <= 1'b1;
          if (lookup_ack_q) begin
            sounding_state <= SOUNDING_RUN;
            drop_dir_event <= !lookup_entry_q[27];
          end
        end
        default: begin
          if (event_take)
            total_known <= 1'b1;
          if (sounding_done && !frame_end)
            sounding_state <= SOUNDING_IDLE;
        end
      endcase
    end
  end

  // The slot register stands by the frame buffers, far from the event queue. It loads a cycle after
  // the opening event is taken, from a plain copy of the head slot, so the queue read does not reach
  // its enable. The directory gets its own copy, loaded alongside slot_q, because the wire from the
  // frame buffers to the directory does not fit in one cycle. lookup_slot is a plain copy of that
  // register, and the request waits a cycle for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_load    <= 1'b0;
      lookup_start <= 1'b0;
    end else begin
      slot_load    <= sounding_state == SOUNDING_IDLE && event_valid && event_is_first;
      lookup_start <= slot_load;
    end
  end

  always_ff @(posedge clk) begin
    slot_head_q <= event_head_slot;
    lookup_slot <= slot_lookup_q;
    if (slot_load) begin
      slot_q        <= slot_head_q;
      slot_lookup_q <= slot_head_q;
    end
    if (event_take && event_is_last)
      total_q <= event_head_count;
    if (sounding_state == SOUNDING_LOOKUP && lookup_ack_q)
      dropping <= !lookup_entry_q[27];
  end

  // DIRECTORY PORT REGISTERS
  // The directory stands in the south strip, hundreds of microns away. The request and the answer each
  // pass a register with no logic in front of it at this end, and the directory registers them again
  // at its own.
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

  // FRAME FILL
  // Tone t of a frame lands at payload bits [96t+95 : 96t]: four tones fill three beats, and the carry holds
  // the part of a tone that spills into the next beat. Packing runs one cycle behind the queue read.
  always_ff @(posedge clk) begin
    if (rst)
      tone_valid <= 1'b0;
    else
      tone_valid <= consume && !dropping;
  end

  always_ff @(posedge clk) begin
    tone_q     <= tone;
    tone_phase <= frame_tones[1:0];
  end

  always_comb begin
    beat_write = 1'b0;
    beat_data  = {32'd0, carry};
    if (frame_close) begin
      beat_write = frame_tones[1:0] != 2'd0;
    end else if (tone_valid) begin
      case (tone_phase)
        2'd1: beat_data = {tone_q[31:0], carry[95:0]};
        2'd2: beat_data = {tone_q[63:0], carry[63:0]};
        2'd3: beat_data = {tone_q[95:0], carry[31:0]};
        default: beat_data = {32'd0, tone_q};
      endcase
      beat_write = tone_phase != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_g        <= '0;
      frame_tones   <= '0;
      frame_first_g <= '0;
      fill_buffer   <= 1'b0;
    end else if (sounding_state == SOUNDING_LOOKUP) begin
      tone_g        <= '0;
      frame_tones   <= '0;
      frame_first_g <= '0;
    end else if (frame_close) begin
      frame_tones   <= '0;
      frame_first_g <= tone_g[10:0];
      fill_buffer   <= !fill_buffer;
    end else if (consume) begin
      tone_g <= tone_g + 13'd1;
      if (!dropping)
        frame_tones <= frame_tones + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_close) begin
      fill_beat <= '0;
      carry     <= '0;
    end else if (tone_valid) begin
      if (beat_write)
        fill_beat <= fill_beat + 8'd1;
      case (tone_phase)
        2'd0: carry <= tone_q;
        2'd1: carry <= {32'd0, tone_q[95:32]};
        2'd2: carry <= {64'd0, tone_q[95:64]};
        default: carry <= '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (frame_close) begin
      header_slot[fill_buffer]    <= slot_q;
      header_first_g[fill_buffer] <= frame_first_g;
      header_count[fill_buffer]   <= frame_tones;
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

  // The write fields load every cycle and only count with write_valid, which keeps the frame decision
  // off their enables.
  always_ff @(posedge clk) begin
    write_buffer <= fill_buffer;
    write_addr   <= fill_beat;
    write_data   <= beat_data;
  end

  // SEND CONTROL
  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_BEATS,
    SEND_CRC
  } send_state_t;

  send_state_t  send_state;
  logic         send_buffer;
  logic [7:0]   send_index;
  logic [7:0]   send_beats;
  logic         issue;
  logic         issue_q;
  logic         issue_header_q;
  logic         read_issue;
  logic [7:0]   read_addr;
  logic [2:0]   out_used;
  logic [2:0]   claimed;         // queue entries and pipeline beats, before a registered-ready load
  logic         out_load_free;
  logic         out_load_cond;
  logic         tready_q;
  logic         pipe_empty;
  logic         crc_push;
  logic         beat_valid;
  logic [127:0] beat_q;
  logic         part_valid;
  logic [31:0]  crc_part_low;
  logic [31:0]  crc_part_high;
  logic [31:0]  crc_q;

  // Space is reserved for every beat still in the read pipeline, because the output queue cannot stall it.
  // The count is kept in a register, and only the load that waits for the registered tx_tready is added
  // late, so the SRAM enable does not wait for the queue pointers.
  assign issue      = send_state == SEND_BEATS
                   && (claimed < 3'(OUT_DEPTH) || (claimed == 3'(OUT_DEPTH) && out_load_cond && tready_q));
  assign read_issue = issue && send_index != 8'd0;
  assign read_addr  = send_index - 8'd1;
  assign pipe_empty = !issue_q && !beat_valid && !part_valid;
  assign crc_push   = send_state == SEND_CRC && pipe_empty && out_used != 3'(OUT_DEPTH);
  assign buffer_release = crc_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_state  <= SEND_IDLE;
      send_buffer <= 1'b0;
      send_index  <= '0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          send_index <= '0;
          if (buffer_full[send_buffer])
            send_state <= SEND_BEATS;
        end
        SEND_BEATS: begin
          if (issue) begin
            send_index <= send_index + 8'd1;
            if (send_index == send_beats)
              send_state <= SEND_CRC;
          end
        end
        default: begin
          if (crc_push) begin
            send_state  <= SEND_IDLE;
            send_buffer <= !send_buffer;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst)
        buffer_full[b] <= 1'b0;
      else if (frame_close && fill_buffer == 1'(b))
        buffer_full[b] <= 1'b1;
      else if (buffer_release && send_buffer == 1'(b))
        buffer_full[b] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    send_beats <= 8'((11'(header_count[send_buffer]) * 11'd3 + 11'd3) >> 2);
  end

  // READ PIPELINE AND CRC
  logic [127:0] sram_rdata [2];
  logic [127:0] header_beat;

  always_comb begin
    header_beat        = '0;
    header_beat[5:0]   = header_slot[send_buffer];
    header_beat[18:8]  = header_first_g[send_buffer];
    header_beat[40:32] = header_count[send_buffer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q    <= 1'b0;
      beat_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      issue_q    <= issue;
      beat_valid <= issue_q;
      part_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_header_q <= issue && send_index == 8'd0;
    if (issue_q)
      beat_q <= issue_header_q ? header_beat : sram_rdata[send_buffer];
  end

  // The data share of the CRC is summed in two halves, so that each XOR tree fits behind beat_q.
  logic [31:0] crc_low_term;
  logic [31:0] crc_high_term;
  logic [31:0] crc_state_term;

  csx_crc32 u_crc_low (
    .crc_in  (32'd0),
    .data    ({64'd0, beat_q[63:0]}),
    .crc_out (crc_low_term)
  );

  csx_crc32 u_crc_high (
    .crc_in  (32'd0),
    .data    ({beat_q[127:64], 64'd0}),
    .crc_out (crc_high_term)
  );

  csx_crc32 u_crc_state (
    .crc_in  (crc_q),
    .data    (128'd0),
    .crc_out (crc_state_term)
  );

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      crc_part_low  <= crc_low_term;
      crc_part_high <= crc_high_term;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || crc_push)
      crc_q <= '1;
    else if (part_valid)
      crc_q <= crc_state_term ^ crc_part_low ^ crc_part_high;
  end

  // TRANSMIT BUFFER
  for (genvar b = 0; b < 2; b++) begin : g_txbuf
    logic       write_here;
    logic       read_here;

    assign write_here = write_valid && write_buffer == 1'(b);
    assign read_here  = read_issue && send_buffer == 1'(b);

    if (b == 0) begin : g_sram0
      csx_sram_256x128 u_txbuf0 (
        .clk        (clk),
        .ce         (write_here || read_here),
        .we         (write_here),
        .addr       (write_here ? write_addr : read_addr),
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
      csx_sram_256x128 u_txbuf1 (
        .clk        (clk),
        .ce         (write_here || read_here),
        .we         (write_here),
        .addr       (write_here ? write_addr : read_addr),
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

  // OUTPUT QUEUE
  // The queue learns of a transfer one cycle late, from the registered tx_tready, and corrects its read
  // pointer with it. The pin itself only decides whether the output register holds or loads. tx_tvalid falls with the ready enable (reset, scan or BIST), one cycle before the
  // reset, and a beat shown then is given up.
  logic [127:0] out_data [OUT_DEPTH];
  logic         out_last [OUT_DEPTH];
  logic [2:0]   out_write;
  logic [2:0]   out_read_q;
  logic [2:0]   out_read;
  logic         out_nonempty;
  logic         tx_valid_q;
  logic         tx_last_q;
  logic [127:0] tx_data_q;
  logic         out_push;
  logic [127:0] out_push_data;

  assign out_push      = beat_valid || crc_push;
  assign out_push_data = crc_push ? {96'd0, ~crc_q} : beat_q;
  assign out_read      = out_read_q + 3'(out_load_free || (out_load_cond && tready_q));
  assign out_nonempty  = out_write != out_read;
  assign out_used      = out_write - out_read;

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_data[out_write[1:0]] <= out_push_data;
      out_last[out_write[1:0]] <= crc_push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_write   <= '0;
      out_read_q  <= '0;
      out_load_free <= 1'b0;
      out_load_cond <= 1'b0;
      tready_q    <= 1'b0;
      tx_valid_q  <= 1'b0;
    end else begin
      if (out_push)
        out_write <= out_write + 3'd1;
      out_read_q  <= out_read;
      out_load_free <= func_ready_en && !tx_valid_q && out_nonempty;
      out_load_cond <= func_ready_en && tx_valid_q && out_nonempty;
      tready_q    <= tx_tready;
      if (!func_ready_en)
        tx_valid_q <= 1'b0;
      else if (!tx_valid_q || tx_tready)
        tx_valid_q <= out_nonempty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      claimed <= '0;
    else
      claimed <= out_write + 3'(out_push) - out_read - 3'(func_ready_en && !tx_valid_q && out_nonempty)
               + 3'(issue) + 3'(issue_q);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) out_push |-> out_used != 3'(OUT_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    claimed - 3'(out_load_cond && tready_q) == out_used + 3'(issue_q) + 3'(beat_valid));

  // The late tx_tready pin picks between two loads worked out beforehand, so that it only drives the
  // last multiplexer in front of the output register.
  logic         out_ready_load;
  logic         out_idle_load;
  logic [127:0] out_next_data;
  logic         out_next_last;
  logic [127:0] ready_data;
  logic [127:0] idle_data;
  logic         ready_last;
  logic         idle_last;

  assign out_ready_load = func_ready_en && out_nonempty;
  assign out_idle_load  = out_ready_load && !tx_valid_q;
  assign out_next_data  = out_data[out_read[1:0]];
  assign out_next_last  = out_last[out_read[1:0]];
  assign ready_data     = out_ready_load ? out_next_data : tx_data_q;
  assign ready_last     = out_ready_load ? out_next_last : tx_last_q;
  assign idle_data      = out_idle_load ? out_next_data : tx_data_q;
  assign idle_last      = out_idle_load ? out_next_last : tx_last_q;

  // tx_tlast is a control output, so its register is reset; the data register is not.
  always_ff @(posedge clk) begin
    tx_data_q <= tx_tready ? ready_data : idle_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      tx_last_q <= 1'b0;
    else
      tx_last_q <= tx_tready ? ready_last : idle_last;
  end

  assign tx_tvalid = tx_valid_q;
  assign tx_tdata  = tx_data_q;
  assign tx_tlast  = tx_last_q;

  // FRAME EVENT
  logic last_shown_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_shown_q   <= 1'b0;
      frame_event    <= 1'b0;
      ev_tx_frame    <= 1'b0;
      ev_tx_drop_dir <= 1'b0;
    end else begin
      last_shown_q   <= tx_valid_q && tx_last_q;
      frame_event    <= last_shown_q && tready_q;
      ev_tx_frame    <= frame_event;
      ev_tx_drop_dir <= drop_dir_event;
    end
  end

endmodule
