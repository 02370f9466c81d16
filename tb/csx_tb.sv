`timescale 1ns / 1ps

module csx_tb;
  import csx_ref_pkg::*;

  localparam int ID_VALUE = 32'h4353_5801;
  localparam int IDCODE_VALUE = 32'h1C5A_0001;
  localparam int STORE_WORDS = 2048;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TX_FRAMES = 12'h010;
  localparam logic [11:0] REG_RX_FRAMES = 12'h014;
  localparam logic [11:0] REG_RX_DROP_CRC = 12'h018;
  localparam logic [11:0] REG_RX_DROP_LEN = 12'h01C;
  localparam logic [11:0] REG_RX_DROP_DIR = 12'h020;
  localparam logic [11:0] REG_TX_DROP_DIR = 12'h024;
  localparam logic [11:0] REG_RANGE = 12'h040;
  localparam logic [11:0] REG_EXTRA = 12'h060;
  localparam logic [11:0] REG_DIR = 12'h400;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TESTCTRL = 4'b0010;
  localparam logic [3:0] IR_BISTSTAT = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // frame kinds of the receive generator
  localparam int RX_GOOD = 0;
  localparam int RX_BAD_CRC = 1;
  localparam int RX_SHORT = 2;
  localparam int RX_LONG = 3;
  localparam int RX_COUNT_ZERO = 4;
  localparam int RX_COUNT_BIG = 5;
  localparam int RX_OVER_BUFFER = 6;
  localparam int RX_HUGE = 7;

  // frame outcomes
  localparam int OUT_ACCEPT = 0;
  localparam int OUT_CRC = 1;
  localparam int OUT_LEN = 2;
  localparam int OUT_DIR = 3;

  // precoder read patterns
  localparam int PC_IDLE = 0;
  localparam int PC_RANDOM = 1;
  localparam int PC_LIST_RANDOM = 2;
  localparam int PC_LIST_CYCLE = 3;
  localparam int PC_LIST_ONCE = 4;

  // CLOCKS AND PINS
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic rst_tck_n = 1'b1;

  logic ch_valid = 1'b0;
  logic ch_ready;
  logic [383:0] ch_data = '0;
  logic [11:0] ch_tone = '0;
  logic ch_first = 1'b0;
  logic ch_last = 1'b0;
  logic [5:0] ch_slot = '0;

  logic pc_req_valid = 1'b0;
  logic pc_req_ready;
  logic [10:0] pc_req_index = '0;
  logic pc_rsp_valid;
  logic [383:0] pc_rsp_data;

  logic tx_tvalid;
  logic tx_tlast;
  logic [127:0] tx_tdata;
  logic tx_tready = 1'b0;

  logic rx_tvalid = 1'b0;
  logic rx_tlast = 1'b0;
  logic [127:0] rx_tdata = '0;
  logic rx_tready;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;

  logic scan_en = 1'b0;
  logic [111:0] scan_in = '0;
  logic [111:0] scan_out;

  csx_top dut (
    .clk_core     (clk_core),
    .clk_apb      (clk_apb),
    .clk_tck      (clk_tck),
    .rst_core_n   (rst_core_n),
    .rst_apb_n    (rst_apb_n),
    .rst_tck_n    (rst_tck_n),
    .ch_valid     (ch_valid),
    .ch_ready     (ch_ready),
    .ch_data      (ch_data),
    .ch_tone      (ch_tone),
    .ch_first     (ch_first),
    .ch_last      (ch_last),
    .ch_slot      (ch_slot),
    .pc_req_valid (pc_req_valid),
    .pc_req_ready (pc_req_ready),
    .pc_req_index (pc_req_index),
    .pc_rsp_valid (pc_rsp_valid),
    .pc_rsp_data  (pc_rsp_data),
    .tx_tvalid    (tx_tvalid),
    .tx_tlast     (tx_tlast),
    .tx_tdata     (tx_tdata),
    .tx_tready    (tx_tready),
    .rx_tvalid    (rx_tvalid),
    .rx_tlast     (rx_tlast),
    .rx_tdata     (rx_tdata),
    .rx_tready    (rx_tready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  real core_period = 0.709;
  real core_period_plusarg = 0.709;
  real core_high = 0.354;
  real core_low = 0.355;
  bit tck_running = 1'b1;

  initial begin
    #0.2;
    forever begin
      #(core_low) clk_core = 1'b1;
      #(core_high) clk_core = 1'b0;
    end
  end

  real apb_half = 5.0;

  initial begin
    #1.3;
    forever #(apb_half) clk_apb = ~clk_apb;
  end

  initial begin
    #3.7;
    forever begin
      #10;
      if (tck_running) clk_tck = ~clk_tck;
      else clk_tck = 1'b0;
    end
  end

  task automatic set_core_period(real period);
    core_period = period;
    core_high = $rtoi(period * 1000.0 / 2.0) / 1000.0;
    core_low = period - core_high;
  endtask

  // BOOKKEEPING
  string test_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] CHECK FAILED: %s", $time, message);
    $error("%s", message);
  endfunction

  bit trace = 1'b0;

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic angles_t random_angles();
    return {random32(), random32(), random32()};
  endfunction

  function automatic matrix_t random_matrix();
    return reconstruct(random_angles());
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // MODEL STATE
  bit dir_valid [64];
  int dir_base [64];
  int dir_limit [64];
  int range_first [8];
  int range_last [8];
  bit range_enable [8];
  int extra_tone [8];
  bit extra_enable [8];
  bit ng16 = 1'b0;

  matrix_t store_value [STORE_WORDS];
  bit store_known [STORE_WORDS];
  matrix_t store_pending [STORE_WORDS][$];
  bit store_strict = 1'b0;

  int exp_tx_frames = 0;
  int exp_rx_frames = 0;
  int exp_rx_drop_crc = 0;
  int exp_rx_drop_len = 0;
  int exp_rx_drop_dir = 0;
  int exp_tx_drop_dir = 0;

  function automatic bit tone_kept(int tone);
    int step;
    step = ng16 ? 16 : 4;
    for (int k = 0; k < 8; k++) begin
      if (range_enable[k] && tone >= range_first[k] && tone <= range_last[k] && (tone - range_first[k]) % step == 0)
        return 1'b1;
    end
    for (int k = 0; k < 8; k++) begin
      if (extra_enable[k] && tone == extra_tone[k]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void store_push(int index, matrix_t value);
    store_pending[index].push_back(value);
  endfunction

  function automatic void store_forget_pending();
    for (int i = 0; i < STORE_WORDS; i++) begin
      if (store_pending[i].size() != 0) begin
        store_known[i] = 1'b0;
        store_pending[i].delete();
      end
    end
  endfunction

  function automatic void store_forget_all();
    for (int i = 0; i < STORE_WORDS; i++) begin
      store_known[i] = 1'b0;
      store_pending[i].delete();
    end
  endfunction

  function automatic int store_pending_words();
    int total;
    total = 0;
    for (int i = 0; i < STORE_WORDS; i++) total += store_pending[i].size();
    return total;
  endfunction

  // A read may return the committed word or any word still waiting to be written, and
  // once a newer word has been seen the older ones are gone.
  function automatic void store_check(int index, matrix_t data);
    int found;
    found = -1;
    for (int k = store_pending[index].size() - 1; k >= 0; k--) begin
      if (store_pending[index][k] == data) begin
        found = k;
        break;
      end
    end
    if (found >= 0) begin
      if (store_strict && found != store_pending[index].size() - 1)
        fail($sformatf("read of index %0d after drain returned an older pending word (%0d of %0d)",
                       index, found, store_pending[index].size()));
      store_value[index] = data;
      store_known[index] = 1'b1;
      for (int k = 0; k <= found; k++) void'(store_pending[index].pop_front());
      pass_check();
      return;
    end
    if (store_strict && store_pending[index].size() != 0) begin
      fail($sformatf("read of index %0d after drain: write of %0d word(s) never completed",
                     index, store_pending[index].size()));
      return;
    end
    if (!store_known[index]) return;
    if (store_value[index] == data) begin
      pass_check();
      return;
    end
    fail($sformatf("read of index %0d: got %h, expected %h", index, data, store_value[index]));
  endfunction

  // QUIET AND LENIENT WINDOWS
  bit quiet = 1'b0;
  bit judging = 1'b0;                 // outputs are judged once a reset has acted
  bit lenient = 1'b0;
  bit pc_ready_watch = 1'b0;

  always @(posedge clk_core) begin
    if (quiet && judging) begin
      if (ch_ready !== 1'b0) fail("ch_ready is not low in reset or test mode");
      if (rx_tready !== 1'b0) fail("rx_tready is not low in reset or test mode");
      if (pc_req_ready !== 1'b0) fail("pc_req_ready is not low in reset or test mode");
      if (tx_tvalid !== 1'b0) fail("tx_tvalid is not low in reset or test mode");
      if (pc_rsp_valid !== 1'b0) fail("pc_rsp_valid is not low in reset or test mode");
    end
  end

  // MODE ENTRY
  // The read port closes at once when a test mode reaches the core: after three low
  // cycles of pc_req_ready in a row, neither a ready nor a response may follow.
  bit entry_watch = 1'b0;
  int entry_low_cycles = 0;

  always @(posedge clk_core) begin
    if (entry_watch) begin
      if (pc_req_ready === 1'b0) begin
        entry_low_cycles++;
      end else begin
        if (entry_low_cycles >= 3) fail("pc_req_ready rose again after a test mode was entered");
        entry_low_cycles = 0;
      end
      if (entry_low_cycles >= 3 && pc_rsp_valid !== 1'b0)
        fail($sformatf("pc_rsp_valid is %b %0d cycles after pc_req_ready fell for a test mode", pc_rsp_valid,
                       entry_low_cycles));
    end else begin
      entry_low_cycles = 0;
    end
  end

  // CHANNEL INPUT DRIVER
  typedef struct packed {
    logic [383:0] data;
    logic [11:0] tone;
    logic first;
    logic last;
    logic [5:0] slot;
  } ch_item_t;

  ch_item_t ch_queue [$];
  int ch_gap_percent = 0;
  int ch_accepted = 0;
  int ch_kept_accepted = 0;
  bit ch_kept_queue [$];

  always @(posedge clk_core) begin
    if (ch_valid && ch_ready) begin
      ch_accepted++;
      if (ch_queue.size() != 0) void'(ch_queue.pop_front());
      if (ch_kept_queue.size() != 0 && ch_kept_queue.pop_front()) ch_kept_accepted++;
    end
    if (ch_queue.size() != 0 && (ch_valid && !ch_ready ? 1'b1 : random_range(1, 100) > ch_gap_percent)) begin
      ch_valid <= 1'b1;
      ch_data <= ch_queue[0].data;
      ch_tone <= ch_queue[0].tone;
      ch_first <= ch_queue[0].first;
      ch_last <= ch_queue[0].last;
      ch_slot <= ch_queue[0].slot;
    end else begin
      ch_valid <= 1'b0;
      ch_first <= 1'b0;
      ch_last <= 1'b0;
    end
  end

  // TRANSMIT MONITOR
  typedef struct packed {
    logic [5:0] slot;
    logic [10:0] first_g;
    logic [8:0] count;
  } frame_header_t;

  frame_header_t tx_expect_header [$];
  angles_t tx_expect_word [$];
  logic [127:0] tx_beats [$];
  logic [128:0] tx_vector_beats [$];
  int tx_frames_seen = 0;
  int tx_tones_seen = 0;
  int tx_ready_percent = 100;
  bit tx_hold = 1'b0;
  bit tx_stall_seen = 1'b0;
  logic [127:0] tx_stall_data = '0;
  logic tx_stall_last = 1'b0;

  always @(posedge clk_core) begin
    if (tx_stall_seen && judging && !lenient && !quiet) begin
      if (tx_tvalid !== 1'b1 || tx_tdata !== tx_stall_data || tx_tlast !== tx_stall_last)
        fail("tx beat changed or was withdrawn before tx_tready");
    end
    tx_stall_seen <= tx_tvalid && !tx_tready;
    tx_stall_data <= tx_tdata;
    tx_stall_last <= tx_tlast;

    if (tx_tvalid && tx_tready && judging) begin
      if (tx_vector_beats.size() != 0) begin
        logic [128:0] expected_beat;
        expected_beat = tx_vector_beats.pop_front();
        if ({tx_tlast, tx_tdata} !== expected_beat)
          fail($sformatf("tx beat %0d of frame %0d: %b %h, the reference model gives %b %h", tx_beats.size(),
                         tx_frames_seen + 1, tx_tlast, tx_tdata, expected_beat[128], expected_beat[127:0]));
      end
      tx_beats.push_back(tx_tdata);
      if (tx_tlast) begin
        tx_frame_check();
        tx_beats.delete();
      end else if (tx_beats.size() > 300) begin
        fail("tx frame longer than 300 beats");
        tx_beats.delete();
      end
    end

    if (tx_hold) tx_tready <= 1'b0;
    else tx_tready <= random_range(1, 100) <= tx_ready_percent;
  end

  function automatic void tx_frame_check();
    frame_header_t header;
    frame_header_t expected;
    logic [31:0] crc;
    logic [127:0] beat;
    int count;
    int payload_beats;
    bit bad;
    angles_t word;

    tx_frames_seen++;
    beat = tx_beats[0];
    header.slot = beat[5:0];
    header.first_g = beat[18:8];
    header.count = beat[40:32];
    count = int'(header.count);
    payload_beats = (3 * count + 3) / 4;
    bad = 1'b0;

    if (beat[127:41] != 0 || beat[31:19] != 0 || beat[7:6] != 0) begin
      fail($sformatf("tx frame %0d: header has nonzero reserved bits %h", tx_frames_seen, beat));
      bad = 1'b1;
    end
    if (count < 1 || count > 256) begin
      fail($sformatf("tx frame %0d: header count %0d", tx_frames_seen, count));
      return;
    end
    if (tx_beats.size() != payload_beats + 2) begin
      fail($sformatf("tx frame %0d: %0d beats for count %0d", tx_frames_seen, tx_beats.size(), count));
      return;
    end

    crc = CRC_INIT;
    for (int b = 0; b < payload_beats + 1; b++) crc = crc_update(crc, tx_beats[b]);
    crc = ~crc;
    beat = tx_beats[payload_beats + 1];
    if (beat[31:0] !== crc || beat[127:32] != 0) begin
      fail($sformatf("tx frame %0d: CRC beat %h, expected CRC %h", tx_frames_seen, beat, crc));
      bad = 1'b1;
    end
    for (int t = count; t < 4 * payload_beats / 3 + 1; t++) begin
      int bit_index;
      bit_index = 96 * t;
      if (bit_index < 128 * payload_beats) begin
        for (int k = bit_index; k < 128 * payload_beats && k < bit_index + 96; k++) begin
          if (tx_beats[1 + k / 128][k % 128] !== 1'b0) begin
            fail($sformatf("tx frame %0d: padding bit %0d is not zero", tx_frames_seen, k));
            bad = 1'b1;
            break;
          end
        end
      end
    end
    tx_tones_seen += count;

    if (lenient) return;
    if (tx_expect_header.size() == 0) begin
      fail($sformatf("tx frame %0d (slot %0d, first_g %0d, count %0d) was not expected",
                     tx_frames_seen, header.slot, header.first_g, count));
      return;
    end
    expected = tx_expect_header.pop_front();
    if (header !== expected) begin
      fail($sformatf("tx frame %0d: header slot %0d first_g %0d count %0d, expected %0d %0d %0d",
                     tx_frames_seen, header.slot, header.first_g, header.count,
                     expected.slot, expected.first_g, expected.count));
      bad = 1'b1;
    end
    for (int t = 0; t < int'(expected.count); t++) begin
      angles_t want;
      want = '0;
      if (tx_expect_word.size() != 0) want = tx_expect_word.pop_front();
      if (t < count) begin
        for (int k = 0; k < 96; k++) begin
          int bit_index;
          bit_index = 96 * t + k;
          word[k] = tx_beats[1 + bit_index / 128][bit_index % 128];
        end
        if (word !== want) begin
          if (!bad)
            fail($sformatf("tx frame %0d (slot %0d first_g %0d): tone %0d angles %h, expected %h",
                           tx_frames_seen, header.slot, header.first_g, t, word, want));
          bad = 1'b1;
        end
      end
    end
    if (!bad) pass_check();
  endfunction

  // RECEIVE DRIVER
  typedef struct packed {
    logic [127:0] data;
    logic last;
  } rx_beat_t;

  typedef struct {
    int outcome;
    int count;
    int tones;
  } rx_frame_t;

  rx_beat_t rx_queue [$];
  rx_frame_t rx_frame_queue [$];
  int rx_update_index [$];
  matrix_t rx_update_value [$];
  int rx_gap_percent = 0;
  int rx_frames_sent = 0;
  int rx_tones_sent = 0;
  longint rx_frame_start_cycle [$];
  int rx_frame_start_kept [$];
  bit rx_in_frame = 1'b0;

  always @(posedge clk_core) begin
    if (rx_tvalid && rx_tready) begin
      if (!rx_in_frame) begin
        rx_frame_start_cycle.push_back(cycle);
        rx_frame_start_kept.push_back(ch_kept_accepted);
      end
      rx_in_frame = !rx_tlast;
      if (rx_queue.size() != 0) void'(rx_queue.pop_front());
      if (rx_tlast) rx_frame_done();
    end
    if (rx_queue.size() != 0 && (rx_tvalid && !rx_tready ? 1'b1 : random_range(1, 100) > rx_gap_percent)) begin
      rx_tvalid <= 1'b1;
      rx_tdata <= rx_queue[0].data;
      rx_tlast <= rx_queue[0].last;
    end else begin
      rx_tvalid <= 1'b0;
      rx_tlast <= 1'b0;
    end
  end

  function automatic void rx_frame_done();
    rx_frame_t frame;
    rx_frames_sent++;
    if (rx_frame_queue.size() == 0) return;
    frame = rx_frame_queue.pop_front();
    case (frame.outcome)
      OUT_ACCEPT: exp_rx_frames++;
      OUT_CRC: exp_rx_drop_crc++;
      OUT_LEN: exp_rx_drop_len++;
      default: exp_rx_drop_dir++;
    endcase
    for (int t = 0; t < frame.tones; t++) begin
      int index;
      matrix_t value;
      index = rx_update_index.pop_front();
      value = rx_update_value.pop_front();
      if (frame.outcome == OUT_ACCEPT) store_push(index, value);
    end
    if (frame.outcome == OUT_ACCEPT) rx_tones_sent += frame.tones;
  endfunction

  // Builds one frame, queues its beats and returns the outcome the parser must reach.
  function automatic int rx_frame(int slot, int first_g, int count, int kind);
    logic [127:0] beats [$];
    logic [127:0] header;
    logic [127:0] beat;
    logic [31:0] crc;
    angles_t words [$];
    int payload_beats;
    int outcome;
    rx_frame_t frame;

    header = '0;
    header[5:0] = 6'(slot);
    header[18:8] = 11'(first_g);
    header[40:32] = 9'(count);
    beats.push_back(header);

    for (int t = 0; t < count && t < 256; t++) words.push_back(random_angles());
    payload_beats = (3 * count + 3) / 4;
    if (kind == RX_COUNT_BIG || kind == RX_OVER_BUFFER) payload_beats = 0;
    for (int b = 0; b < payload_beats; b++) begin
      beat = '0;
      for (int k = 0; k < 128; k++) begin
        int bit_index;
        bit_index = 128 * b + k;
        if (bit_index / 96 < words.size()) beat[k] = words[bit_index / 96][bit_index % 96];
      end
      beats.push_back(beat);
    end

    case (kind)
      RX_SHORT: begin
        int keep;
        keep = random_range(1, beats.size() - 1);
        while (beats.size() > keep) void'(beats.pop_back());
      end
      RX_LONG: begin
        int extra;
        extra = random_range(1, 6);
        repeat (extra) beats.push_back({random32(), random32(), random32(), random32()});
      end
      RX_COUNT_BIG: begin
        repeat (194) beats.push_back({random32(), random32(), random32(), random32()});
      end
      RX_OVER_BUFFER: begin
        int extra;
        extra = random_range(256, 320);
        repeat (extra) beats.push_back({random32(), random32(), random32(), random32()});
      end
      // 512 beats more than the count asks for, so a beat counter that wrapped at 9 bits
      // would find the length right
      RX_HUGE: begin
        repeat (512) beats.push_back({random32(), random32(), random32(), random32()});
      end
      default: ;
    endcase

    crc = CRC_INIT;
    foreach (beats[b]) crc = crc_update(crc, beats[b]);
    crc = ~crc;
    if (kind == RX_BAD_CRC) crc = crc ^ (32'd1 << random_range(0, 31));
    beats.push_back({96'd0, crc});

    if (kind == RX_BAD_CRC) outcome = OUT_CRC;
    else if (kind != RX_GOOD) outcome = OUT_LEN;
    else if (!dir_valid[slot] || first_g + count > dir_limit[slot] || dir_base[slot] + first_g + count > 2048)
      outcome = OUT_DIR;
    else outcome = OUT_ACCEPT;

    foreach (beats[b]) rx_queue.push_back('{data: beats[b], last: b == beats.size() - 1});
    frame.outcome = outcome;
    frame.count = count;
    frame.tones = (kind == RX_GOOD) ? count : 0;
    if (kind == RX_GOOD) begin
      for (int t = 0; t < count; t++) begin
        rx_update_index.push_back((dir_base[slot] + first_g + t) % STORE_WORDS);
        rx_update_value.push_back(reconstruct(words[t]));
      end
    end
    rx_frame_queue.push_back(frame);
    return outcome;
  endfunction

  // SOLID WORDS
  // March C- writes solid backgrounds, so after a run cut short every store word holds
  // all zeros or all ones.
  bit solid_watch = 1'b0;
  int solid_zeros [4];
  int solid_ones [4];
  int solid_ones_index [2];           // partition 0 word of all ones, per bank

  function automatic void solid_check(int index, matrix_t data);
    int part;
    part = index % 4;
    if (data === '0) begin
      solid_zeros[part]++;
      pass_check();
    end else if (data === '1) begin
      solid_ones[part]++;
      if (part == 0) solid_ones_index[^(index / 4)] = index;
      pass_check();
    end else begin
      fail($sformatf("read of index %0d after BIST: %h is not a March C- background", index, data));
    end
  endfunction

  // PRECODER READ DRIVER AND CHECKER
  typedef struct packed {
    logic [10:0] index;
    longint first;
    bit timed;
  } pc_request_t;

  int pc_mode = PC_IDLE;
  int pc_percent = 100;
  int pc_list [$];
  int pc_list_position = 0;
  pc_request_t pc_outstanding [$];
  longint pc_first_cycle = 0;
  bit pc_first_timed = 1'b0;
  int pc_latency_max = 0;
  int pc_latency_limit = 7;
  int pc_reads = 0;
  int pc_responses = 0;
  longint pc_last_low = -1000;
  bit pc_was_low = 1'b0;
  int pc_low_cycles = 0;

  function automatic int pc_next_index();
    int index;
    case (pc_mode)
      PC_RANDOM: index = random_range(0, STORE_WORDS - 1);
      PC_LIST_RANDOM: index = pc_list[random_range(0, pc_list.size() - 1)];
      default: begin
        index = pc_list[pc_list_position % pc_list.size()];
        pc_list_position++;
      end
    endcase
    return index;
  endfunction

  always @(posedge clk_core) begin
    if (pc_req_valid && pc_req_ready) begin
      pc_reads++;
      pc_outstanding.push_back('{index: pc_req_index, first: pc_first_cycle, timed: pc_first_timed});
    end

    if (pc_ready_watch && !quiet) begin
      if (!pc_req_ready) begin
        pc_low_cycles++;
        if (pc_was_low) fail("pc_req_ready low for two cycles in a row");
        else if (cycle - pc_last_low < csx_sched_pkg::P)
          fail($sformatf("pc_req_ready low again after %0d cycles", cycle - pc_last_low));
        pc_last_low = cycle;
      end
      pc_was_low = !pc_req_ready;
    end else begin
      pc_was_low = 1'b0;
    end

    if (pc_rsp_valid === 1'b1 && judging) begin
      if (pc_outstanding.size() == 0) begin
        if (!lenient) fail("pc_rsp_valid without an outstanding request");
      end else begin
        pc_request_t request;
        int latency;
        request = pc_outstanding.pop_front();
        latency = int'(cycle - request.first) - 1;
        pc_responses++;
        if (!lenient && request.timed) begin
          if (latency > pc_latency_max) pc_latency_max = latency;
          if (latency > pc_latency_limit)
            fail($sformatf("read of index %0d took %0d cycles from the first cycle of pc_req_valid",
                           request.index, latency));
        end
        if (!lenient) store_check(int'(request.index), pc_rsp_data);
        if (solid_watch) solid_check(int'(request.index), pc_rsp_data);
      end
    end

    if (pc_req_valid && !pc_req_ready) begin
      // held until accepted
    end else if (pc_mode == PC_IDLE || (pc_mode == PC_LIST_ONCE && pc_list_position >= pc_list.size()) ||
                 (pc_mode != PC_RANDOM && pc_list.size() == 0) || random_range(1, 100) > pc_percent) begin
      pc_req_valid <= 1'b0;
    end else begin
      pc_req_valid <= 1'b1;
      pc_req_index <= 11'(pc_next_index());
      pc_first_cycle <= cycle;
      pc_first_timed <= pc_ready_watch;
    end
  end

  // APB MASTER
  // One process drives the bus, and callers hand it their access, which keeps the
  // tasks below small where the simulator inlines every call.
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_response_data = '0;
  bit apb_response_error = 1'b0;
  bit apb_aborted = 1'b0;

  initial begin
    int waited;
    forever begin
      @(posedge clk_apb);
      if (apb_request) begin
        apb_aborted = 1'b0;
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= apb_request_write;
        apb_paddr <= apb_request_address;
        apb_pwdata <= apb_request_data;
        @(posedge clk_apb);
        apb_penable <= 1'b1;
        waited = 0;
        apb_response_data = '0;
        apb_response_error = 1'b0;
        forever begin
          @(posedge clk_apb);
          if (!rst_apb_n) begin
            apb_aborted = 1'b1;
            break;
          end
          if (apb_pready === 1'b1) begin
            apb_response_data = apb_prdata;
            apb_response_error = apb_pslverr;
            break;
          end
          waited++;
          if (waited == 3000) begin
            fail($sformatf("APB access to %h: no PREADY after 3000 cycles", apb_request_address));
            break;
          end
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        if (trace)
          note($sformatf("APB %s %h data %h PSLVERR %0d%s", apb_request_write ? "write" : "read", apb_request_address,
                         apb_request_write ? apb_request_data : apb_response_data, apb_response_error,
                         apb_aborted ? " aborted" : ""));
        apb_request = 1'b0;
      end
    end
  end

  // The slave raises PREADY only to end a transfer, so it must be low whenever PSEL is.
  // The check samples between the edges and rests while rst_apb_n is low, because the
  // slave's reset lags the pin.
  always @(negedge clk_apb) begin
    if (judging && rst_apb_n && !apb_psel && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b with apb_psel low", apb_pready));
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    while (apb_request) @(posedge clk_apb);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_response_data;
    error = apb_response_error;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("APB write to %h ended with PSLVERR", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("APB read of %h ended with PSLVERR", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    else pass_check();
  endtask

  // TAP MASTER
  // Callers queue TMS and TDI per TCK cycle, and one process shifts them and records TDO.
  bit tap_request = 1'b0;
  bit tap_tms [$];
  bit tap_tdi [$];
  bit tap_tdo [$];

  initial begin
    forever begin
      wait (tap_request);
      tap_tdo.delete();
      while (tap_tms.size() != 0) begin
        @(negedge clk_tck);
        if (!rst_tck_n) begin
          tap_tms.delete();
          tap_tdi.delete();
          break;
        end
        jtag_tms <= tap_tms.pop_front();
        jtag_tdi <= tap_tdi.pop_front();
        @(posedge clk_tck);
        tap_tdo.push_back(jtag_tdo);
      end
      tap_request = 1'b0;
    end
  end

  function automatic void tap_queue(bit tms, bit tdi);
    tap_tms.push_back(tms);
    tap_tdi.push_back(tdi);
  endfunction

  task automatic tap_run();
    tap_request = 1'b1;
    wait (!tap_request);
  endtask

  task automatic tap_idle(int count);
    repeat (count) tap_queue(1'b0, 1'b0);
    tap_run();
  endtask

  task automatic tap_reset();
    repeat (6) tap_queue(1'b1, 1'b0);
    tap_queue(1'b0, 1'b0);
    tap_run();
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_queue(1'b1, 1'b0);
    tap_queue(1'b1, 1'b0);
    tap_queue(1'b0, 1'b0);
    tap_queue(1'b0, 1'b0);
    for (int b = 0; b < 4; b++) tap_queue(b == 3, code[b]);
    tap_queue(1'b1, 1'b0);
    tap_queue(1'b0, 1'b0);
    tap_run();
    for (int b = 0; b < 4; b++) captured[b] = tap_tdo.size() > 4 + b ? tap_tdo[4 + b] : 1'bx;
    tap_tdo_low(0, 3);
    tap_tdo_low(8, 9);
  endtask

  // jtag_tdo is 0 outside Shift-IR and Shift-DR. The TDO seen at a step shows the state before it.
  function automatic void tap_tdo_low(int first, int last);
    for (int k = first; k <= last && k < tap_tdo.size(); k++)
      if (tap_tdo[k] !== 1'b0) fail($sformatf("jtag_tdo is %b outside a shift state (TAP step %0d)", tap_tdo[k], k));
  endfunction

  task automatic tap_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    captured = '0;
    tap_queue(1'b1, 1'b0);
    tap_queue(1'b0, 1'b0);
    tap_queue(1'b0, 1'b0);
    for (int b = 0; b < length; b++) tap_queue(b == length - 1, data[b]);
    tap_queue(1'b1, 1'b0);
    tap_queue(1'b0, 1'b0);
    tap_run();
    for (int b = 0; b < length; b++) captured[b] = tap_tdo.size() > 3 + b ? tap_tdo[3 + b] : 1'bx;
    tap_tdo_low(0, 2);
    tap_tdo_low(length + 3, length + 4);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0101) fail($sformatf("TAP instruction capture %b, expected 0101", captured));
  endtask

  task automatic tap_check_idcode(string what);
    logic [63:0] captured;
    tap_instruction(IR_IDCODE);
    tap_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE %h", what, captured[31:0]));
    else pass_check();
  endtask

  task automatic tap_testctrl(input logic [1:0] value, output logic [1:0] previous);
    logic [63:0] captured;
    tap_instruction(IR_TESTCTRL);
    tap_dr(2, {62'd0, value}, captured);
    previous = captured[1:0];
  endtask

  task automatic tap_biststat(output logic [29:0] status);
    logic [63:0] captured;
    tap_instruction(IR_BISTSTAT);
    tap_dr(30, 64'd0, captured);
    status = captured[29:0];
  endtask

  // CONFIGURATION
  task automatic set_directory(int slot, bit valid, int base, int limit);
    dir_valid[slot] = valid;
    dir_base[slot] = base & 32'h7FC;
    dir_limit[slot] = limit;
    apb_write(REG_DIR + 12'(4 * slot), {4'd0, valid, 11'(base & 32'h7FC), 4'd0, 12'(limit)});
  endtask

  task automatic set_range(int k, bit enable, int first, int last);
    range_enable[k] = enable;
    range_first[k] = first;
    range_last[k] = last;
    apb_write(REG_RANGE + 12'(4 * k), {enable, 3'd0, 12'(last), 4'd0, 12'(first)});
  endtask

  task automatic set_extra(int k, bit enable, int tone);
    extra_enable[k] = enable;
    extra_tone[k] = tone;
    apb_write(REG_EXTRA + 12'(4 * k), {enable, 19'd0, 12'(tone)});
  endtask

  task automatic set_ng16(bit value);
    ng16 = value;
    apb_write(REG_CTRL, {31'd0, value});
  endtask

  task automatic clear_grouping();
    for (int k = 0; k < 8; k++) begin
      set_range(k, 1'b0, 0, 0);
      set_extra(k, 1'b0, 0);
    end
  endtask

  function automatic void forget_configuration();
    for (int s = 0; s < 64; s++) begin
      dir_valid[s] = 1'b0;
      dir_base[s] = 0;
      dir_limit[s] = 0;
    end
    for (int k = 0; k < 8; k++) begin
      range_enable[k] = 1'b0;
      range_first[k] = 0;
      range_last[k] = 0;
      extra_enable[k] = 1'b0;
      extra_tone[k] = 0;
    end
    ng16 = 1'b0;
  endfunction

  task automatic clear_counters();
    apb_write(REG_TX_FRAMES, 32'd0);
    apb_write(REG_RX_FRAMES, 32'd0);
    apb_write(REG_RX_DROP_CRC, 32'd0);
    apb_write(REG_RX_DROP_LEN, 32'd0);
    apb_write(REG_RX_DROP_DIR, 32'd0);
    apb_write(REG_TX_DROP_DIR, 32'd0);
    exp_tx_frames = 0;
    exp_rx_frames = 0;
    exp_rx_drop_crc = 0;
    exp_rx_drop_len = 0;
    exp_rx_drop_dir = 0;
    exp_tx_drop_dir = 0;
  endtask

  task automatic check_counters(string what);
    apb_expect(REG_TX_FRAMES, exp_tx_frames, {what, ": TX_FRAMES"});
    apb_expect(REG_RX_FRAMES, exp_rx_frames, {what, ": RX_FRAMES"});
    apb_expect(REG_RX_DROP_CRC, exp_rx_drop_crc, {what, ": RX_DROP_CRC"});
    apb_expect(REG_RX_DROP_LEN, exp_rx_drop_len, {what, ": RX_DROP_LEN"});
    apb_expect(REG_RX_DROP_DIR, exp_rx_drop_dir, {what, ": RX_DROP_DIR"});
    apb_expect(REG_TX_DROP_DIR, exp_tx_drop_dir, {what, ": TX_DROP_DIR"});
  endtask

  // Waits until the parser has reached a verdict on every frame sent so far.
  task automatic wait_rx_verdicts(int limit_cycles);
    logic [31:0] accepted;
    logic [31:0] crc;
    logic [31:0] length;
    logic [31:0] directory;
    longint start;
    start = cycle;
    while (rx_queue.size() != 0) begin
      core_cycles(50);
      if (cycle - start > limit_cycles) begin
        fail("receive frames were not all taken by rx_tready");
        return;
      end
    end
    forever begin
      apb_read(REG_RX_FRAMES, accepted);
      apb_read(REG_RX_DROP_CRC, crc);
      apb_read(REG_RX_DROP_LEN, length);
      apb_read(REG_RX_DROP_DIR, directory);
      if (accepted + crc + length + directory >= exp_rx_frames + exp_rx_drop_crc + exp_rx_drop_len + exp_rx_drop_dir)
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("parser verdicts: %0d+%0d+%0d+%0d, expected %0d+%0d+%0d+%0d", accepted, crc, length,
                       directory, exp_rx_frames, exp_rx_drop_crc, exp_rx_drop_len, exp_rx_drop_dir));
        break;
      end
    end
  endtask

  task automatic wait_tx_done(int limit_cycles);
    longint start;
    start = cycle;
    while (tx_expect_header.size() != 0 || ch_queue.size() != 0) begin
      core_cycles(20);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d tx frame(s) never came out (%0d channel inputs left)", tx_expect_header.size(),
                       ch_queue.size()));
        tx_expect_header.delete();
        tx_expect_word.delete();
        return;
      end
    end
  endtask

  // Reads back every word with a write outstanding, pass after pass, until each read has
  // returned the newest word. A write still missing after the time limit is an error.
  task automatic store_drain(int settle_cycles);
    int saved_percent;
    int list [$];
    longint start;
    longint limit;
    core_cycles(settle_cycles);
    saved_percent = pc_percent;
    wait_pc_idle();
    start = cycle;
    limit = longint'(store_pending_words()) * csx_sched_pkg::P + 4 * csx_sched_pkg::TONE_LAT + 4000;
    forever begin
      list.delete();
      for (int i = 0; i < STORE_WORDS; i++) if (store_pending[i].size() != 0) list.push_back(i);
      if (list.size() == 0) break;
      if (cycle - start > limit) begin
        for (int k = 0; k < list.size() && k < 4; k++)
          fail($sformatf("write to index %0d never reached the store (%0d word(s) outstanding)", list[k],
                         store_pending[list[k]].size()));
        fail($sformatf("%0d write(s) never reached the store", store_pending_words()));
        break;
      end
      read_list_once(list);
      core_cycles(100);
    end
    pass_check();
    pc_percent = saved_percent;
  endtask

  task automatic read_list_once(int list [$]);
    longint start;
    wait_pc_idle();
    pc_list = list;
    pc_list_position = 0;
    pc_percent = 100;
    pc_mode = PC_LIST_ONCE;
    start = cycle;
    while (pc_list_position < pc_list.size() || pc_outstanding.size() != 0 || pc_req_valid) begin
      @(posedge clk_core);
      if (cycle - start > 4 * list.size() + 200) begin
        fail("read back stalled");
        break;
      end
    end
    pc_mode = PC_IDLE;
  endtask

  task automatic wait_pc_idle();
    pc_mode = PC_IDLE;
    while (pc_req_valid || pc_outstanding.size() != 0) @(posedge clk_core);
  endtask

  // Queues one sounding of the given tones and the frames it must produce.
  // An open sounding leaves ch_last off its final tone, so the next ch_first closes it.
  function automatic int queue_sounding(int slot, int tones [$], matrix_t matrices [$], bit open);
    int kept;
    ch_item_t item;
    kept = 0;
    foreach (tones[t]) begin
      matrix_t matrix;
      matrix = t < matrices.size() ? matrices[t] : random_matrix();
      item.data = matrix;
      item.tone = 12'(tones[t]);
      item.first = t == 0;
      item.last = t == tones.size() - 1 && !open;
      item.slot = 6'(slot);
      ch_queue.push_back(item);
      ch_kept_queue.push_back(tone_kept(tones[t]));
      if (tone_kept(tones[t])) begin
        kept++;
        if (dir_valid[slot]) tx_expect_word.push_back(compress(matrix));
      end
    end
    if (!dir_valid[slot]) exp_tx_drop_dir++;
    else begin
      for (int first = 0; first < kept; first += 256) begin
        frame_header_t header;
        header.slot = 6'(slot);
        header.first_g = 11'(first);
        header.count = 9'((kept - first > 256) ? 256 : kept - first);
        tx_expect_header.push_back(header);
        exp_tx_frames++;
      end
    end
    return kept;
  endfunction

  // FRAME AND SOUNDING BUILDER
  // One process builds every frame and sounding, and callers hand it their arguments.
  // The simulator inlines functions at each call, and this keeps the builders in one place.
  bit build_busy = 1'b0;
  bit build_pending = 1'b0;
  bit build_sounding = 1'b0;
  bit build_open = 1'b0;
  int build_arguments [4];
  int build_tones [$];
  matrix_t build_matrices [$];
  int build_result = 0;
  int last_outcome = 0;
  int last_kept = 0;
  matrix_t no_matrices [$];

  initial begin
    forever begin
      wait (build_pending);
      if (build_sounding) build_result = queue_sounding(build_arguments[0], build_tones, build_matrices, build_open);
      else build_result = rx_frame(build_arguments[0], build_arguments[1], build_arguments[2], build_arguments[3]);
      build_pending = 1'b0;
    end
  end

  task automatic build_claim();
    while (build_busy) @(posedge clk_core);
    build_busy = 1'b1;
  endtask

  task automatic send_frame(int slot, int first_g, int count, int kind);
    build_claim();
    build_sounding = 1'b0;
    build_arguments = '{slot, first_g, count, kind};
    build_pending = 1'b1;
    wait (!build_pending);
    last_outcome = build_result;
    build_busy = 1'b0;
  endtask

  task automatic send_sounding(int slot, int tones [$], matrix_t matrices [$], bit open = 1'b0);
    build_claim();
    build_sounding = 1'b1;
    build_open = open;
    build_arguments[0] = slot;
    build_tones = tones;
    build_matrices = matrices;
    build_pending = 1'b1;
    wait (!build_pending);
    last_kept = build_result;
    build_busy = 1'b0;
  endtask

  task automatic send_simple_sounding(int slot, int first_tone, int count, int step);
    int tones [$];
    matrix_t none [$];
    for (int t = 0; t < count; t++) tones.push_back(first_tone + step * t);
    send_sounding(slot, tones, none);
  endtask

  // RESETS AND MODES
  task automatic abort_traffic();
    lenient = 1'b1;
    pc_ready_watch = 1'b0;
    ch_queue.delete();
    ch_kept_queue.delete();
    rx_queue.delete();
    rx_frame_queue.delete();
    rx_update_index.delete();
    rx_update_value.delete();
    tx_expect_header.delete();
    tx_expect_word.delete();
    pc_mode = PC_IDLE;
  endtask

  task automatic settle_after_abort();
    tx_beats.delete();
    pc_outstanding.delete();
    rx_in_frame = 1'b0;
    lenient = 1'b0;
  endtask

  // Waits for the core to leave reset and finish the directory clear.
  task automatic wait_core_up(string what);
    logic [31:0] data;
    bit error;
    longint start;
    start = cycle;
    forever begin
      apb_access(1'b0, REG_STATUS, '0, data, error);
      if (!error && data[0] == 1'b0) break;
      if (cycle - start > 20000) begin
        fail($sformatf("%s: core not up (STATUS %h, PSLVERR %0d)", what, data, error));
        return;
      end
    end
    if (data[2:1] !== 2'b00) fail($sformatf("%s: STATUS %h shows a test mode", what, data));
    start = cycle;
    while (ch_ready !== 1'b1 || rx_tready !== 1'b1 || pc_req_ready !== 1'b1) begin
      @(posedge clk_core);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: readies did not come up (ch %b rx %b pc %b)", what, ch_ready, rx_tready, pc_req_ready));
        return;
      end
    end
    pass_check();
  endtask

  // rst_core_n passes a two-stage synchronizer and the ready and reset registers, so the
  // readies must be low at the fifth edge after it falls and every valid output at the sixth.
  task automatic core_reset_checks();
    repeat (5) @(posedge clk_core);
    if (ch_ready !== 1'b0 || rx_tready !== 1'b0 || pc_req_ready !== 1'b0)
      fail($sformatf("readies at the fifth edge of rst_core_n: ch %b rx %b pc %b", ch_ready, rx_tready, pc_req_ready));
    @(posedge clk_core);
    quiet = 1'b1;
  endtask

  task automatic core_reset_assert();
    @(posedge clk_core);
    #0.1 rst_core_n = 1'b0;
    core_reset_checks();
  endtask

  // A pulse of the given length in clk_core cycles; the readies stay low for the stretch after it.
  task automatic core_reset_pulse(int length);
    @(posedge clk_core);
    #0.1 rst_core_n = 1'b0;
    fork
      core_reset_checks();
      begin
        repeat (length) @(posedge clk_core);
        #0.1 rst_core_n = 1'b1;
      end
    join
    repeat (60) @(posedge clk_core);
    quiet = 1'b0;
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_tck_n = 1'b0;
    repeat (8) @(posedge clk_core);
    judging = 1'b1;
    quiet = 1'b1;
    repeat (6) @(posedge clk_apb);
    #1 rst_tck_n = 1'b1;
    @(posedge clk_apb);
    #1 rst_apb_n = 1'b1;
    @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;
    repeat (64) @(posedge clk_core);
    quiet = 1'b0;
    wait_core_up("power-on");
    apb_expect(REG_ID, ID_VALUE, "ID after power-on");
  endtask

  // Standard set-up: every tone on a step of four kept, four transmit slots and
  // eight receive slots of 256 words covering the store.
  task automatic configure_standard();
    set_ng16(1'b0);
    set_range(0, 1'b1, -1024, 1020);
    for (int s = 0; s < 4; s++) set_directory(s, 1'b1, 0, 256);
    for (int s = 8; s < 16; s++) set_directory(s, 1'b1, 256 * (s - 8), 256);
    clear_counters();
  endtask

  function automatic int standard_slot();
    return random_range(8, 15);
  endfunction

  // Fills the store with known words through good frames and waits for them.
  task automatic preload_store(int slot_low, int slot_high);
    for (int s = slot_low; s <= slot_high; s++) send_frame(s, 0, 256, RX_GOOD);
  endtask

  // TESTS
  // WORKLOAD
  // Both inputs are kept full, so every partition admits a tone every P cycles, alternating
  // directions. The rate is taken between receive frames that start while the ports are
  // saturated: the receive tones of the frames in between plus the channel tones taken.
  task automatic test_workload();
    int soundings;
    int frames;
    int frame_tones;
    int window_start;
    int window_frames;
    longint window_cycles;
    int window_tones;
    int window_kept;
    real slots_per_tone;

    power_on();
    configure_standard();
    pc_mode = PC_RANDOM;
    pc_percent = 100;
    pc_ready_watch = 1'b1;
    tx_ready_percent = 100;
    soundings = 5;
    frames = 10;
    frame_tones = 64;
    window_start = 2;
    window_frames = 5;
    send_model_vectors(0, 8);

    fork
      for (int n = 0; n < soundings; n++) begin
        while (ch_queue.size() > 128) @(posedge clk_core);
        send_simple_sounding(n % 4, -1024, 128, 4);
      end
      for (int n = 0; n < frames; n++) begin
        while (rx_frame_queue.size() >= 2) @(posedge clk_core);
        send_frame(8 + n % 8, frame_tones * (n / 8), frame_tones, RX_GOOD);
      end
    join

    wait_tx_done(60000);
    wait_rx_verdicts(60000);
    pc_mode = PC_IDLE;
    store_drain(400);
    check_counters("workload");

    // frame 0 carries the model vectors, so the window counts from frame 1
    if (rx_frame_start_cycle.size() >= 1 + window_start + window_frames) begin
      window_cycles = rx_frame_start_cycle[1 + window_start + window_frames] - rx_frame_start_cycle[1 + window_start];
      window_kept = rx_frame_start_kept[1 + window_start + window_frames] - rx_frame_start_kept[1 + window_start];
      window_tones = frame_tones * window_frames + window_kept;
      slots_per_tone = real'(csx_sched_pkg::L) * real'(window_cycles) / (real'(window_tones) / 4.0);
      $display("workload: %0d tones (%0d from the channel input) in %0d cycles", window_tones, window_kept,
               window_cycles);
      $display("FIGURE slots_per_tone %0.1f", slots_per_tone);
      if (window_kept == 0) fail("workload: no channel tone was taken while receive frames waited");
      if (slots_per_tone > 72.0 * 1.02)
        fail($sformatf("throughput: %0.1f slots per tone, more than 72", slots_per_tone));
      else pass_check();
    end else begin
      fail("workload: too few receive frames for the throughput window");
    end
    $display("FIGURE read_latency %0d", pc_latency_max);
    if (pc_reads < 2000) fail($sformatf("workload: only %0d precoder reads", pc_reads));
  endtask

  // MIXED DIRECTIONS
  task automatic test_mixed();
    int items;
    power_on();
    configure_standard();
    set_directory(4, 1'b0, 0, 0);
    set_directory(20, 1'b1, 1024, 2048);
    pc_mode = PC_RANDOM;
    pc_percent = 90;
    pc_ready_watch = 1'b1;
    tx_ready_percent = 90;
    items = 40;

    for (int n = 0; n < items; n++) begin
      int choice;
      choice = random_range(0, 99);
      ch_gap_percent = random_range(0, 3) == 0 ? random_range(10, 60) : 0;
      rx_gap_percent = random_range(0, 3) == 0 ? random_range(10, 60) : 0;
      while (ch_queue.size() > 200 || rx_frame_queue.size() > 2) @(posedge clk_core);
      if (choice < 45) begin
        int slot;
        slot = random_range(0, 19) == 0 ? 4 : random_range(0, 3);
        send_simple_sounding(slot, -1024 + 4 * random_range(0, 20), random_range(1, 300),
                                    random_range(0, 1) == 0 ? 4 : 2);
      end else if (choice < 90) begin
        int slot;
        int first_g;
        int count;
        slot = standard_slot();
        count = random_range(1, 256);
        first_g = random_range(0, 256 - count);
        if (random_range(0, 9) == 0) slot = 20;
        if (slot == 20) first_g = random_range(0, 1024 - count);
        send_frame(slot, first_g, count, RX_GOOD);
      end else begin
        core_cycles(random_range(0, 300));
      end
    end

    wait_tx_done(60000);
    wait_rx_verdicts(60000);
    pc_mode = PC_IDLE;
    store_drain(400);
    check_counters("mixed");
  endtask

  // FRAMES, LONG SOUNDINGS AND STALLS
  task automatic test_frames();
    int kept;
    int tones [$];
    power_on();
    configure_standard();
    set_range(0, 1'b1, -1992, 1988);
    pc_mode = PC_RANDOM;
    pc_percent = 50;
    pc_ready_watch = 1'b1;

    rx_vector_cases();
    for (int t = -1994; t <= 1990; t += 2) tones.push_back(t);
    tx_hold = 1'b1;
    send_sounding(0, tones, no_matrices);
    kept = last_kept;
    if (kept != 996) fail($sformatf("frames: the sounding keeps %0d tones, not 996", kept));

    send_frame(8, 0, 256, RX_GOOD);
    send_frame(9, 0, 16, RX_BAD_CRC);
    send_frame(9, 0, 200, RX_OVER_BUFFER);
    send_frame(10, 0, 12, RX_GOOD);
    send_frame(10, 0, 16, RX_SHORT);
    send_frame(11, 16, 8, RX_LONG);
    send_frame(11, 0, 0, RX_COUNT_ZERO);
    send_frame(12, 0, 300, RX_COUNT_BIG);
    send_frame(12, 4, 1, RX_GOOD);
    send_frame(13, 0, 256, RX_BAD_CRC);
    send_frame(13, 0, 256, RX_GOOD);

    // the transmit port stays stalled for long stretches
    core_cycles(4000);
    if (tx_frames_seen != 0) fail("frames: a frame came out while tx_tready was low");
    if (ch_queue.size() == 0) fail("frames: channel input was not held back by the stalled transmit port");
    tx_hold = 1'b0;
    core_cycles(150);
    tx_hold = 1'b1;
    core_cycles(2500);
    tx_hold = 1'b0;
    tx_ready_percent = 30;
    core_cycles(1000);
    tx_ready_percent = 100;

    wait_tx_done(30000);
    wait_rx_verdicts(30000);
    if (tx_frames_seen != 4) fail($sformatf("frames: %0d frames for the 996-tone sounding, expected 4", tx_frames_seen));

    // a second long sounding with a random transmit ready
    tx_ready_percent = 40;
    tones.delete();
    for (int t = -1992; t <= 1988; t += 4) tones.push_back(t);
    send_sounding(1, tones, no_matrices);
    send_frame(14, 0, 255, RX_GOOD);
    send_frame(14, 0, 255, RX_SHORT);
    wait_tx_done(30000);
    wait_rx_verdicts(30000);
    tx_ready_percent = 100;
    pc_mode = PC_IDLE;
    store_drain(400);
    check_counters("frames");
  endtask

  // REGISTER MAP
  task automatic apb_expect_error(bit write, logic [11:0] address, string what);
    logic [31:0] data;
    bit error;
    apb_access(write, address, 32'hFFFF_FFFF, data, error);
    if (!error || (!write && data !== 32'h0))
      fail($sformatf("%s at %h: PSLVERR %0d, data %h", what, address, error, data));
    else pass_check();
  endtask

  task automatic register_checks();
    apb_expect(REG_STATUS, 32'h0, "STATUS in functional operation");
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h1, "CTRL fields");
    apb_write(REG_CTRL, {31'd0, ng16});
    apb_write(REG_RANGE + 12'h14, 32'hFFFF_FFFF);
    apb_expect(REG_RANGE + 12'h14, 32'h8FFF_0FFF, "RANGE_5 fields");
    apb_write(REG_RANGE + 12'h14, 32'h0);
    apb_write(REG_EXTRA + 12'h14, 32'hFFFF_FFFF);
    apb_expect(REG_EXTRA + 12'h14, 32'h8000_0FFF, "EXTRA_5 fields");
    apb_write(REG_EXTRA + 12'h14, 32'h0);
    apb_expect_error(1'b0, 12'h00C, "unmapped read");
    apb_expect_error(1'b0, 12'h080, "unmapped read");
    apb_expect_error(1'b1, 12'h500, "unmapped write");
    apb_expect_error(1'b0, 12'h006, "misaligned read");
    apb_expect_error(1'b1, 12'h041, "misaligned write");
    apb_expect_error(1'b1, REG_ID, "write to ID");
    apb_expect_error(1'b1, REG_STATUS, "write to STATUS");
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_RANGE, {range_enable[0], 3'd0, 12'(range_last[0]), 4'd0, 12'(range_first[0])}, "RANGE_0 after a misaligned write");
  endtask

  // DIRECTORY LIMITS
  task automatic test_directory();
    int neighbour [$];
    logic [31:0] data;
    power_on();
    configure_standard();
    set_directory(10, 1'b1, 0, 256);
    set_directory(11, 1'b1, 256, 256);
    set_directory(12, 1'b0, 512, 256);
    set_directory(13, 1'b1, 1792, 300);
    set_directory(14, 1'b1, 1536, 256);

    // base bits [1:0] and unused bits read back as zero
    apb_write(REG_DIR + 12'(4 * 30), 32'hF8FF_F7FF);
    apb_expect(REG_DIR + 12'(4 * 30), 32'h08FC_07FF, "directory entry fields");
    apb_write(REG_DIR + 12'(4 * 30), 32'h0);
    apb_expect(REG_DIR + 12'(4 * 13), {4'd0, 1'b1, 11'd1792, 4'd0, 12'd300}, "directory entry");
    register_checks();

    send_frame(10, 0, 256, RX_GOOD);
    send_frame(11, 0, 256, RX_GOOD);
    send_frame(14, 0, 256, RX_GOOD);
    wait_rx_verdicts(20000);
    store_drain(400);

    for (int i = 256; i < 512; i++) neighbour.push_back(i);
    for (int i = 0; i < 8; i++) neighbour.push_back(i);
    for (int i = 1536; i < 1544; i++) neighbour.push_back(i);
    pc_list = neighbour;
    pc_mode = PC_LIST_RANDOM;
    pc_percent = 100;
    pc_ready_watch = 1'b1;

    send_frame(12, 0, 16, RX_GOOD);
    if (last_outcome != OUT_DIR) fail("directory: invalid slot frame not classed as a drop");
    send_frame(10, 250, 10, RX_GOOD);
    send_frame(10, 1, 256, RX_GOOD);
    send_frame(13, 250, 10, RX_GOOD);
    send_frame(13, 0, 256, RX_GOOD);
    send_frame(13, 200, 56, RX_GOOD);
    send_frame(14, 240, 20, RX_GOOD);
    send_frame(40, 0, 256, RX_GOOD);
    send_frame(10, 246, 10, RX_GOOD);
    send_frame(12, 0, 256, RX_GOOD);
    send_frame(11, 255, 2, RX_GOOD);
    send_simple_sounding(12, 0, 20, 4);
    send_simple_sounding(2, 0, 20, 4);
    send_simple_sounding(40, 0, 5, 4);

    wait_rx_verdicts(40000);
    wait_tx_done(20000);
    core_cycles(1000);
    pc_mode = PC_IDLE;
    store_drain(400);
    if (exp_rx_drop_dir != 8) fail($sformatf("directory: bench expects %0d directory drops, not 8", exp_rx_drop_dir));
    check_counters("directory");

    // any write clears a counter, whatever its data
    for (int k = 0; k < 6; k++) apb_write(REG_TX_FRAMES + 12'(4 * k), random32() | 32'h1);
    clear_expected_counts();
    check_counters("counters cleared by writes");

    // the neighbouring words once more, each exactly the committed word
    wait_pc_idle();
    store_strict = 1'b1;
    pc_list = neighbour;
    pc_list_position = 0;
    pc_mode = PC_LIST_ONCE;
    core_cycles(neighbour.size() + 20);
    wait_pc_idle();
    store_strict = 1'b0;
    for (int i = 256; i < 512; i++) if (!store_known[i]) fail($sformatf("directory: word %0d not known", i));
  endtask

  // TAP RESET WITH TCK STOPPED
  task automatic test_tckstop();
    logic [1:0] previous;
    logic [63:0] captured;
    bit unused;
    logic [31:0] data;

    // TCK never runs before the checks below
    tck_running = 1'b0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #20;
    rst_tck_n = 1'b0;
    #5;
    rst_tck_n = 1'b1;
    repeat (8) @(posedge clk_core);
    judging = 1'b1;
    quiet = 1'b1;
    repeat (5) @(posedge clk_apb);
    #1 rst_apb_n = 1'b1;
    @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;
    repeat (64) @(posedge clk_core);
    quiet = 1'b0;
    wait_core_up("TCK stopped");
    apb_read(REG_STATUS, data);
    if (data[2:1] !== 2'b00) fail($sformatf("TCK stopped: STATUS %h shows a test mode", data));
    else pass_check();

    configure_standard();
    pc_ready_watch = 1'b1;
    send_simple_sounding(1, 0, 24, 4);
    send_frame(9, 0, 24, RX_GOOD);
    wait_tx_done(10000);
    wait_rx_verdicts(10000);
    store_drain(300);
    check_counters("TCK stopped");

    // TCK starts: the TAP sits in Test-Logic-Reset with IDCODE selected
    tck_running = 1'b1;
    tap_idle(1);
    tap_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("TCK stopped: first DR scan gives %h, not IDCODE", captured[31:0]));
    else pass_check();
    tap_testctrl(2'b00, previous);
    if (previous !== 2'b00) fail($sformatf("TCK stopped: TESTCTRL captured %b", previous));
    else pass_check();
    tap_instruction(IR_BYPASS);
    tap_dr(8, 64'hA5, captured);
    if (captured[7:1] !== 7'h25 || captured[0] !== 1'b0) fail($sformatf("BYPASS shifted %h", captured[7:0]));
    else pass_check();
  endtask

  // BIST STARTED IN MID-TRAFFIC
  task automatic keep_offering();
    ch_item_t item;
    while (ch_queue.size() < 4) begin
      item.data = '0;
      item.tone = 12'd0;
      item.first = 1'b1;
      item.last = 1'b1;
      item.slot = 6'd0;
      ch_queue.push_back(item);
    end
    while (rx_queue.size() < 4) rx_queue.push_back('{data: 128'd1, last: 1'b0});
    pc_list.delete();
    pc_list.push_back(0);
    pc_mode = PC_LIST_CYCLE;
  endtask

  task automatic bist_run(string what);
    logic [29:0] status;
    longint start;
    start = cycle;
    forever begin
      tap_biststat(status);
      if (status[0]) break;
      if (cycle - start > 60000) begin
        fail($sformatf("%s: BIST not done (BISTSTAT %h)", what, status));
        return;
      end
    end
    if (status[29:1] !== 29'd0) fail($sformatf("%s: BIST fail bits %h", what, status[29:1]));
    else begin
      pass_check();
      $display("%s: March C- passed on all 29 SRAMs after %0d cycles", what, cycle - start);
    end
  endtask

  task automatic test_bistmid();
    logic [1:0] previous;
    logic [63:0] captured;
    logic [29:0] status;
    logic [31:0] data;
    bit error;
    longint start;

    power_on();
    configure_standard();
    tap_reset();
    tap_biststat(status);
    if (status !== 30'd0) fail($sformatf("bistmid: BISTSTAT %h before any run", status));
    else pass_check();
    pc_mode = PC_RANDOM;
    pc_ready_watch = 1'b1;
    tx_ready_percent = 5;
    rx_gap_percent = 60;
    for (int n = 0; n < 6; n++) send_simple_sounding(n % 4, -1024, 64, 4);
    for (int n = 0; n < 4; n++) send_frame(8 + n, 0, 256, RX_GOOD);
    start = cycle;
    while ((tx_frames_seen == 0 || tx_beats.size() < 2) && cycle - start < 20000) @(posedge clk_core);

    // enter BIST; inputs stay offered throughout
    lenient = 1'b1;
    pc_ready_watch = 1'b0;
    tap_testctrl(2'b10, previous);
    if (previous !== 2'b00) fail($sformatf("bistmid: TESTCTRL captured %b before BIST", previous));
    $display("bistmid: BIST entered after %0d tx frames and %0d beats of the next, %0d rx frames and %0s, %0d reads",
             tx_frames_seen, tx_beats.size(), rx_frames_sent, rx_in_frame ? "part of the next" : "no part",
             pc_reads);
    quiet = 1'b1;
    abort_traffic();
    keep_offering();
    store_forget_all();

    apb_access(1'b0, REG_ID, '0, data, error);
    if (!error) fail("bistmid: APB access in BIST mode ended without PSLVERR");
    else pass_check();
    apb_access(1'b1, REG_CTRL, 32'h1, data, error);
    if (!error) fail("bistmid: APB write in BIST mode ended without PSLVERR");

    bist_run("bistmid");

    // A core reset lands between two TCK edges of a BISTSTAT capture, so the capture
    // still sees the synchronized done while the result registers restart. The fail
    // bits must read clear whichever side of the reset they come from.
    tap_instruction(IR_BISTSTAT);
    fork
      tap_dr(30, 64'd0, captured);
      begin
        @(negedge clk_tck);
        @(posedge clk_tck);
        #2 rst_core_n = 1'b0;
        repeat (8) @(posedge clk_core);
        #0.1 rst_core_n = 1'b1;
      end
    join
    if (captured[29:1] !== 29'd0) fail($sformatf("bistmid: BISTSTAT %h captured across a core reset", captured[29:0]));
    else pass_check();
    bist_run("bistmid after a core reset");
    keep_offering();
    core_cycles(200);

    // leave BIST through TESTCTRL
    abort_traffic();
    tx_ready_percent = 100;
    rx_gap_percent = 0;
    core_cycles(4);
    quiet = 1'b0;
    tap_testctrl(2'b00, previous);
    if (previous !== 2'b10) fail($sformatf("bistmid: TESTCTRL captured %b in BIST", previous));
    settle_after_abort();
    forget_configuration();
    wait_core_up("after BIST");
    apb_expect(REG_CTRL, 32'h0, "CTRL write in BIST mode had no effect");
    for (int s = 0; s < 16; s++) apb_expect(REG_DIR + 12'(4 * s), 32'h0, "directory after BIST");
    configure_standard();
    pc_ready_watch = 1'b1;
    send_simple_sounding(2, -1024, 40, 4);
    send_frame(12, 0, 40, RX_GOOD);
    wait_tx_done(10000);
    wait_rx_verdicts(10000);
    store_drain(300);
    check_counters("after BIST");
  endtask

  // BIST LEFT EARLY
  task automatic test_bistabort();
    logic [1:0] previous;
    logic [29:0] status;
    int list [$];
    longint start;

    power_on();
    configure_standard();
    tap_reset();

    // March C- left in its second or third element
    lenient = 1'b1;
    tap_testctrl(2'b10, previous);
    quiet = 1'b1;
    store_forget_all();
    core_cycles(500);
    quiet = 1'b0;
    tap_testctrl(2'b00, previous);
    settle_after_abort();
    forget_configuration();
    wait_core_up("after BIST left early");
    configure_standard();

    // every word once, then one word of all ones per bank of partition 0
    pc_ready_watch = 1'b1;
    solid_watch = 1'b1;
    solid_ones_index = '{-1, -1};
    for (int i = 0; i < STORE_WORDS; i++) list.push_back(i);
    read_list_once(list);
    for (int p = 0; p < 4; p++) begin
      $display("bistabort: partition %0d holds %0d words of zeros and %0d of ones", p, solid_zeros[p], solid_ones[p]);
      if (solid_zeros[p] == 0 || solid_ones[p] == 0)
        fail($sformatf("bistabort: partition %0d does not hold both backgrounds", p));
    end
    if (solid_ones_index[0] < 0 || solid_ones_index[1] < 0) begin
      fail("bistabort: no word of ones in one bank of partition 0");
    end else begin
      list.delete();
      list.push_back(solid_ones_index[0]);
      list.push_back(solid_ones_index[1]);
      read_list_once(list);
    end
    solid_watch = 1'b0;
    wait_pc_idle();
    core_cycles(20);

    // BIST under scan mode: the wrappers hold every SRAM, whose output keeps the word
    // read last, so each engine must flag all of its SRAMs.
    pc_ready_watch = 1'b0;
    tap_testctrl(2'b01, previous);
    quiet = 1'b1;
    tap_testctrl(2'b11, previous);
    start = cycle;
    forever begin
      tap_biststat(status);
      if (status[0]) break;
      if (cycle - start > 60000) begin
        fail($sformatf("bistabort: BIST under scan mode not done (BISTSTAT %h)", status));
        break;
      end
    end
    if (status[0] && status[29:1] !== '1)
      fail($sformatf("bistabort: BIST under scan mode gives fail bits %h, expected all set", status[29:1]));
    else pass_check();

    quiet = 1'b0;
    tap_testctrl(2'b00, previous);
    if (previous !== 2'b11) fail($sformatf("bistabort: TESTCTRL captured %b", previous));
    forget_configuration();
    wait_core_up("after BIST under scan mode");
  endtask

  // BANK HAMMER
  task automatic test_hammer();
    int tone;
    power_on();
    set_ng16(1'b0);
    for (int s = 0; s < 64; s++) set_directory(s, 1'b1, 32 * s, 32);
    clear_counters();
    pc_ready_watch = 1'b1;

    // joint precoder: tone g of every station
    for (int pass = 0; pass < 2; pass++) begin
      tone = pass == 0 ? 5 : 10;
      pc_list.delete();
      for (int s = 0; s < 64; s++) pc_list.push_back(32 * s + tone);
      pc_list_position = 0;
      pc_percent = 100;
      pc_mode = PC_LIST_CYCLE;
      for (int n = 0; n < 24; n++) begin
        while (rx_frame_queue.size() > 2) @(posedge clk_core);
        send_frame(random_range(0, 63), 0, 32, RX_GOOD);
      end
      wait_rx_verdicts(30000);
      core_cycles(300);
    end
    pc_mode = PC_IDLE;
    store_drain(400);
    check_counters("joint precoder");

    // one bank: index 4 every cycle while tones 4 and 8 are rebuilt
    set_directory(0, 1'b1, 0, 2048);
    pc_list.delete();
    pc_list.push_back(4);
    pc_list_position = 0;
    pc_mode = PC_LIST_CYCLE;
    for (int n = 0; n < 40; n++) begin
      while (rx_frame_queue.size() > 3) @(posedge clk_core);
      send_frame(0, (n % 3 == 2) ? 8 : 4, 4, RX_GOOD);
    end
    wait_rx_verdicts(30000);
    core_cycles(200);
    for (int n = 0; n < 20; n++) send_frame(0, 4, 4, RX_GOOD);
    wait_rx_verdicts(30000);
    core_cycles(300);
    pc_mode = PC_IDLE;
    $display("hammer: pc_req_ready low in %0d cycles, longest latency %0d", pc_low_cycles, pc_latency_max);
    if (pc_low_cycles == 0) fail("hammer: the single-bank hammer never dropped pc_req_ready for a write");
    store_drain(400);
    check_counters("single bank");
  endtask

  // VECTOR FILES
  // Each file in tests/cases holds its entry count first, then the entries.
  logic [394:0] vector [1024];

  task automatic load_vectors(input string name, output int count);
    for (int i = 0; i < 1024; i++) vector[i] = '0;
    $readmemh({"tests/cases/", name}, vector);
    count = int'(vector[0]);
    if (count == 0 && name != "tx_noslot_beats.hex") fail($sformatf("vector file %s is empty or missing", name));
    if (count > 1023) begin
      fail($sformatf("vector file %s holds %0d entries", name, count));
      count = 0;
    end
  endtask

  task automatic apb_write_mirrored(logic [11:0] address, logic [31:0] data);
    int k;
    k = int'(address[5:2]);
    if (address == REG_CTRL) ng16 = data[0];
    else if (address >= REG_RANGE && address < REG_EXTRA) begin
      range_first[k - 0] = int'($signed(data[11:0]));
      range_last[k] = int'($signed(data[27:16]));
      range_enable[k] = data[31];
    end else if (address >= REG_EXTRA && address < REG_EXTRA + 12'h20) begin
      k = k - 8;
      extra_tone[k] = int'($signed(data[11:0]));
      extra_enable[k] = data[31];
    end else if (address >= REG_DIR) begin
      k = int'(address[7:2]);
      dir_valid[k] = data[27];
      dir_base[k] = int'(data[26:16]) & 32'h7FC;
      dir_limit[k] = int'(data[11:0]);
    end
    apb_write(address, data);
  endtask

  task automatic apply_apb_vectors(string name);
    int count;
    logic [43:0] writes [$];
    load_vectors(name, count);
    for (int i = 1; i <= count; i++) writes.push_back(vector[i][43:0]);
    foreach (writes[i]) apb_write_mirrored(writes[i][43:32], writes[i][31:0]);
  endtask

  // The bench model against the reference model's vectors
  task automatic check_model_vectors();
    int count;
    int bad;
    matrix_t matrices [$];
    angles_t angles [$];
    bad = 0;
    load_vectors("comp_matrix.hex", count);
    for (int i = 1; i <= count; i++) matrices.push_back(vector[i][383:0]);
    load_vectors("comp_angles.hex", count);
    for (int i = 1; i <= count; i++) if (compress(matrices[i - 1]) !== vector[i][95:0]) bad++;
    load_vectors("rebuild_angles.hex", count);
    for (int i = 1; i <= count; i++) angles.push_back(vector[i][95:0]);
    load_vectors("rebuild_matrix.hex", count);
    for (int i = 1; i <= count; i++) if (reconstruct(angles[i - 1]) !== vector[i][383:0]) bad++;
    if (bad != 0 || count == 0) fail($sformatf("bench model differs from the reference vectors in %0d case(s)", bad));
    else pass_check();
  endtask

  // Vectors through the design: a sounding of comp_matrix and a frame of rebuild_angles.
  task automatic send_model_vectors(int tx_slot, int rx_slot);
    int count;
    int tones [$];
    matrix_t matrices [$];
    angles_t angles [$];
    load_vectors("comp_matrix.hex", count);
    for (int i = 1; i <= count; i++) begin
      matrices.push_back(vector[i][383:0]);
      tones.push_back(-1024 + 4 * (i - 1));
    end
    send_sounding(tx_slot, tones, matrices);
    load_vectors("rebuild_angles.hex", count);
    for (int i = 1; i <= count; i++) angles.push_back(vector[i][95:0]);
    build_claim();
    rx_frame_of_words(rx_slot, 0, angles);
    build_busy = 1'b0;
  endtask

  function automatic void rx_frame_of_words(int slot, int first_g, angles_t words [$]);
    logic [127:0] beats [$];
    logic [127:0] beat;
    logic [31:0] crc;
    rx_frame_t frame;
    int count;
    count = words.size();
    beat = '0;
    beat[5:0] = 6'(slot);
    beat[18:8] = 11'(first_g);
    beat[40:32] = 9'(count);
    beats.push_back(beat);
    for (int b = 0; b < (3 * count + 3) / 4; b++) begin
      beat = '0;
      for (int k = 0; k < 128; k++) begin
        if ((128 * b + k) / 96 < count) beat[k] = words[(128 * b + k) / 96][(128 * b + k) % 96];
      end
      beats.push_back(beat);
    end
    crc = CRC_INIT;
    foreach (beats[b]) crc = crc_update(crc, beats[b]);
    beats.push_back({96'd0, ~crc});
    foreach (beats[b]) rx_queue.push_back('{data: beats[b], last: b == beats.size() - 1});
    frame.outcome = OUT_ACCEPT;
    frame.count = count;
    frame.tones = count;
    for (int t = 0; t < count; t++) begin
      rx_update_index.push_back(dir_base[slot] + first_g + t);
      rx_update_value.push_back(reconstruct(words[t]));
    end
    rx_frame_queue.push_back(frame);
  endfunction

  // Receive cases of the reference model: beats, outcomes and stored words from the files.
  task automatic rx_vector_cases();
    int count;
    int frames;
    int outcomes [$];
    logic [128:0] beats [$];
    logic [394:0] stored [$];
    int next_store;
    int first_beat;

    apply_apb_vectors("rx_apb.hex");
    load_vectors("rx_outcome.hex", count);
    for (int i = 1; i <= count; i++) outcomes.push_back(int'(vector[i][3:0]));
    load_vectors("rx_store.hex", count);
    for (int i = 1; i <= count; i++) stored.push_back(vector[i]);
    load_vectors("rx_beats.hex", count);
    for (int i = 1; i <= count; i++) beats.push_back(vector[i][128:0]);

    build_claim();
    frames = 0;
    next_store = 0;
    first_beat = 0;
    foreach (beats[b]) begin
      rx_queue.push_back('{data: beats[b][127:0], last: beats[b][128]});
      if (beats[b][128]) begin
        rx_frame_t frame;
        int header_count;
        header_count = int'(beats[first_beat][40:32]);
        case (frames < outcomes.size() ? outcomes[frames] : -1)
          0: frame.outcome = OUT_ACCEPT;
          1: frame.outcome = OUT_LEN;
          2: frame.outcome = OUT_CRC;
          3: frame.outcome = OUT_DIR;
          default: fail("rx_outcome.hex has fewer outcomes than rx_beats.hex has frames");
        endcase
        frame.count = header_count;
        frame.tones = frame.outcome == OUT_ACCEPT ? header_count : 0;
        for (int t = 0; t < frame.tones; t++) begin
          rx_update_index.push_back(next_store < stored.size() ? int'(stored[next_store][394:384]) : 0);
          rx_update_value.push_back(next_store < stored.size() ? stored[next_store][383:0] : '0);
          next_store++;
        end
        rx_frame_queue.push_back(frame);
        frames++;
        first_beat = b + 1;
      end
    end
    build_busy = 1'b0;
    if (frames != outcomes.size() || next_store != stored.size())
      fail($sformatf("receive vectors: %0d frames, %0d outcomes, %0d of %0d stored words used", frames,
                     outcomes.size(), next_store, stored.size()));
    $display("receive vectors: %0d frames queued", frames);
  endtask

  // Transmit cases: the exact beats of the reference model

  task automatic tx_vector_case(string name);
    int count;
    int slot;
    int tones [$];
    matrix_t matrices [$];
    apply_apb_vectors({"tx_", name, "_apb.hex"});
    load_vectors({"tx_", name, "_tone.hex"}, count);
    slot = int'(vector[1][17:12]);
    for (int i = 1; i <= count; i++) tones.push_back(int'($signed(vector[i][11:0])));
    load_vectors({"tx_", name, "_matrix.hex"}, count);
    for (int i = 1; i <= count; i++) matrices.push_back(vector[i][383:0]);
    load_vectors({"tx_", name, "_beats.hex"}, count);
    for (int i = 1; i <= count; i++) tx_vector_beats.push_back(vector[i][128:0]);
    send_sounding(slot, tones, matrices);
    wait_tx_done(30000);
    if (tx_vector_beats.size() != 0) begin
      fail($sformatf("tx_%s: %0d expected beats never came", name, tx_vector_beats.size()));
      tx_vector_beats.delete();
    end else pass_check();
    $display("tx_%s: %0d tones sent, %0d kept", name, tones.size(), last_kept);
  endtask

  // TONE SETS
  // The kept sets are the full-band subcarrier indices of the HE compressed beamforming
  // feedback (IEEE Std 802.11ax-2021, clause 9, subclause "HE Compressed Beamforming Report
  // field"), typed into the vector files with their register settings.
  task automatic tone_set_case(string name);
    int count;
    int tones [$];
    int kept [$];
    int bench_kept [$];
    apply_apb_vectors({"tones_", name, "_apb.hex"});
    load_vectors({"tones_", name, "_input.hex"}, count);
    for (int i = 1; i <= count; i++) tones.push_back(int'($signed(vector[i][11:0])));
    load_vectors({"tones_", name, "_kept.hex"}, count);
    for (int i = 1; i <= count; i++) kept.push_back(int'($signed(vector[i][11:0])));
    foreach (tones[t]) if (tone_kept(tones[t])) bench_kept.push_back(tones[t]);
    if (bench_kept != kept) fail($sformatf("%s: registers keep %0d tones, the set has %0d", name, bench_kept.size(), kept.size()));
    send_sounding(random_range(0, 3), tones, no_matrices);
    wait_tx_done(20000);
    $display("tones_%s: %0d of %0d tones kept and compressed", name, last_kept, tones.size());
  endtask

  task automatic test_tones();
    power_on();
    configure_standard();
    pc_ready_watch = 1'b1;
    tone_set_case("he20_ng4");
    tone_set_case("he20_ng16");
    tone_set_case("he80_ng4");
    tone_set_case("he80_ng16");
    tx_vector_case("he20");
    tx_vector_case("long");
    tx_vector_case("noslot");
    check_counters("tones");
  endtask

  // RESETS
  bit traffic_stop = 1'b0;

  task automatic background_traffic();
    fork
      while (!traffic_stop) begin
        while (ch_queue.size() > 100 && !traffic_stop) @(posedge clk_core);
        if (!traffic_stop) send_simple_sounding(random_range(0, 3), -1024 + 4 * random_range(0, 8),
                                                       random_range(10, 120), 4);
      end
      while (!traffic_stop) begin
        while (rx_frame_queue.size() > 1 && !traffic_stop) @(posedge clk_core);
        if (!traffic_stop) begin
          int count;
          count = random_range(4, 128);
          send_frame(standard_slot(), random_range(0, 256 - count), count, RX_GOOD);
        end
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    core_cycles(2);
  endtask

  task automatic read_known_list(int limit);
    pc_list.delete();
    for (int i = 0; i < STORE_WORDS && pc_list.size() < limit; i++)
      if (store_known[i] && store_pending[i].size() == 0) pc_list.push_back(i);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [63:0] captured;
    logic [1:0] previous;
    bit error;
    bit unused;
    longint start;

    // all three together at their minimum lengths, from the start state
    #0.3;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_tck_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk_core);
        #0.1 rst_core_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_apb);
        #1 rst_apb_n = 1'b1;
      end
      #20 rst_tck_n = 1'b1;
    join
    repeat (4) @(posedge clk_core);
    judging = 1'b1;
    wait_core_up("minimum resets together");
    apb_expect(REG_ID, ID_VALUE, "ID after minimum resets");
    tap_idle(1);
    tap_check_idcode("after minimum resets");
    tap_testctrl(2'b00, previous);
    if (previous !== 2'b00) fail($sformatf("minimum resets: TESTCTRL %b", previous));

    configure_standard();
    apb_write(REG_RANGE + 12'h1C, 32'h0123_0456);
    preload_store(8, 9);
    wait_rx_verdicts(20000);
    store_drain(300);
    pc_mode = PC_RANDOM;
    pc_percent = 80;
    pc_ready_watch = 1'b1;
    background_traffic();
    core_cycles(1500);

    // APB reset alone in mid-traffic, during an access
    fork
      apb_access(1'b0, REG_RANGE + 12'h1C, '0, data, error);
      begin
        repeat (2) @(posedge clk_apb);
        #1 rst_apb_n = 1'b0;
        repeat (4) @(posedge clk_apb);
        #1 rst_apb_n = 1'b1;
      end
    join
    apb_access(1'b0, REG_ID, '0, data, error);
    if (error || data !== ID_VALUE) fail($sformatf("first APB access after rst_apb_n: %h, PSLVERR %0d", data, error));
    else pass_check();
    apb_expect(REG_RANGE + 12'h1C, 32'h0123_0456, "core register across rst_apb_n");
    apb_expect(REG_DIR + 12'(4 * 9), {4'd0, 1'b1, 11'(256), 4'd0, 12'd256}, "directory across rst_apb_n");

    // TAP reset alone in mid-traffic, inside a DR scan
    tap_reset();
    fork
      begin
        tap_instruction(IR_IDCODE);
        tap_dr(32, 64'd0, captured);
      end
      begin
        repeat (14) @(posedge clk_tck);
        #2 rst_tck_n = 1'b0;
        #20 rst_tck_n = 1'b1;
      end
    join
    tap_idle(1);
    tap_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("first DR scan after rst_tck_n: %h", captured[31:0]));
    else pass_check();
    core_cycles(500);

    // sweep rst_tck_n over the cycles of a BISTSTAT read
    for (int k = 0; k < 48; k += 3) begin
      fork
        begin
          logic [3:0] unused_ir;
          logic [63:0] unused_dr;
          tap_ir(IR_BISTSTAT, unused_ir);
          tap_dr(30, 64'd0, unused_dr);
        end
        begin
          repeat (k) @(posedge clk_tck);
          #3 rst_tck_n = 1'b0;
          #20 rst_tck_n = 1'b1;
        end
      join
      tap_reset();
      tap_testctrl(2'b00, previous);
      if (previous !== 2'b00) fail($sformatf("rst_tck_n at TAP cycle %0d: TESTCTRL %b", k, previous));
    end
    apb_read(REG_STATUS, data);
    if (data[2:0] !== 3'b000) fail($sformatf("after the TAP reset sweep: STATUS %h", data));

    // core reset alone in mid-traffic
    stop_traffic();
    lenient = 1'b1;
    pc_ready_watch = 1'b0;
    core_reset_assert();
    abort_traffic();
    store_forget_pending();
    settle_after_abort();
    forget_configuration();
    clear_expected_counts();
    traffic_stop = 1'b0;
    send_simple_sounding(1, 0, 6, 4);
    send_frame(9, 0, 8, RX_GOOD);
    read_known_list(64);
    pc_list_position = 0;
    pc_mode = PC_LIST_CYCLE;
    pc_percent = 100;
    #0.1 rst_core_n = 1'b1;
    start = cycle;
    repeat (64) @(posedge clk_core);
    quiet = 1'b0;
    while (pc_reads == 0 && cycle - start < 5000) @(posedge clk_core);
    $display("resets: first read accepted %0d cycles after rst_core_n rose", cycle - start);
    core_cycles(200);
    wait_pc_idle();
    wait_core_up("after rst_core_n");
    wait_tx_done(5000);
    wait_rx_verdicts(10000);
    check_counters("transfers in the first cycle after rst_core_n");
    for (int s = 0; s < 16; s++) apb_expect(REG_DIR + 12'(4 * s), 32'h0, "directory after rst_core_n");
    configure_standard();
    pc_ready_watch = 1'b1;

    // APB reset swept over the APB transfer crossing
    for (int k = 0; k < 12; k++) begin
      logic [31:0] value;
      value = {1'b0, 3'd0, 12'(k), 4'd0, 12'(100 + k)};
      apb_read(REG_RANGE + 12'h18, old_value);
      fork
        apb_access(1'b1, REG_RANGE + 12'h18, value, data, error);
        begin
          repeat (k) @(posedge clk_apb);
          #1 rst_apb_n = 1'b0;
          repeat (4) @(posedge clk_apb);
          #1 rst_apb_n = 1'b1;
        end
      join
      while (!rst_apb_n) @(posedge clk_apb);
      apb_access(1'b0, REG_ID, '0, data, error);
      if (error || data !== ID_VALUE)
        fail($sformatf("rst_apb_n at APB cycle %0d: next read %h, PSLVERR %0d", k, data, error));
      else pass_check();
      apb_read(REG_RANGE + 12'h18, data);
      if (data !== old_value && data !== value)
        fail($sformatf("rst_apb_n at APB cycle %0d: RANGE_6 %h, neither %h nor %h", k, data, old_value, value));
    end

    // core reset swept over the APB transfer crossing
    pc_ready_watch = 1'b0;
    // every core cycle while the request and acknowledge cross, coarser outside
    for (int k = 0; k < 140; k += (k >= 8 && k < 64) ? 1 : 8) begin
      fork
        apb_access(1'b0, REG_ID, '0, data, error);
        begin
          @(posedge clk_apb);
          repeat (k) @(posedge clk_core);
          #0.1 rst_core_n = 1'b0;
          repeat (4) @(posedge clk_core);
          #0.1 rst_core_n = 1'b1;
        end
      join
      if (!error && data !== ID_VALUE)
        fail($sformatf("rst_core_n at core cycle %0d of an APB read: data %h without PSLVERR", k, data));

      // a directory write issued at once must wait for the clear, not be wiped by it
      start = cycle;
      do apb_access(1'b1, REG_DIR + 12'h14, {4'd0, 1'b1, 11'(4 * k), 4'd0, 12'(k)}, data, error);
      while (error && cycle - start < 5000);
      apb_expect(REG_DIR + 12'h14, {4'd0, 1'b1, 11'(4 * k), 4'd0, 12'(k)}, "directory write right after rst_core_n");
      wait_core_up($sformatf("rst_core_n at core cycle %0d of an APB read", k));
    end
    forget_configuration();
    clear_expected_counts();

    // the store survives rst_core_n; traffic again
    configure_standard();
    store_forget_pending();
    read_known_list(256);
    pc_list_position = 0;
    pc_mode = PC_LIST_RANDOM;
    pc_ready_watch = 1'b1;
    traffic_stop = 1'b0;
    background_traffic();
    core_cycles(2000);
    stop_traffic();
    wait_tx_done(20000);
    wait_rx_verdicts(20000);
    pc_mode = PC_IDLE;
    store_drain(300);
    check_counters("after the reset sweeps");
  endtask

  function automatic void clear_expected_counts();
    exp_tx_frames = 0;
    exp_rx_frames = 0;
    exp_rx_drop_crc = 0;
    exp_rx_drop_len = 0;
    exp_rx_drop_dir = 0;
    exp_tx_drop_dir = 0;
  endfunction

  // MODE EXITS
  task automatic test_capture();
    logic [1:0] previous;
    logic [31:0] data;
    bit error;

    power_on();
    configure_standard();
    tap_reset();
    set_range(3, 1'b1, -40, 40);
    for (int s = 20; s < 28; s++) set_directory(s, 1'b1, 4 * s, 8);

    // scan mode entered under precoder reads, and left
    lenient = 1'b1;
    pc_mode = PC_RANDOM;
    pc_percent = 100;
    core_cycles(20);
    entry_watch = 1'b1;
    tap_testctrl(2'b01, previous);
    core_cycles(20);
    if (entry_low_cycles < 3) fail("capture: pc_req_ready stayed high in scan mode");
    entry_watch = 1'b0;
    pc_mode = PC_IDLE;
    quiet = 1'b1;
    apb_access(1'b1, REG_RANGE + 12'hC, 32'h8000_0000, data, error);
    if (!error) fail("capture: APB write in scan mode ended without PSLVERR");
    else pass_check();
    set_core_period(10.0);
    repeat (4) @(posedge clk_core);
    scan_in = {random32(), random32(), random32(), 16'(random32())};
    repeat (4) @(posedge clk_core);
    set_core_period(core_period_plusarg);
    core_cycles(4);
    quiet = 1'b0;
    tap_testctrl(2'b01, previous);
    if (previous !== 2'b01) fail($sformatf("capture: TESTCTRL captured %b in scan mode", previous));

    // scan mode left through Test-Logic-Reset
    tap_reset();
    tap_testctrl(2'b00, previous);
    if (previous !== 2'b00) fail($sformatf("capture: TESTCTRL %b after Test-Logic-Reset", previous));
    wait_core_up("after scan mode");
    core_cycles(20);
    settle_after_abort();
    for (int s = 0; s < 64; s++) apb_expect(REG_DIR + 12'(4 * s), 32'h0, "directory after scan mode");
    apb_expect(REG_RANGE + 12'hC, {1'b1, 3'd0, 12'(40), 4'd0, 12'(-40)}, "RANGE_3 after scan mode");
    forget_configuration();

    // a core reset comes before functional traffic after scan
    core_reset_pulse(4);
    wait_core_up("core reset after scan mode");
    configure_standard();
    pc_ready_watch = 1'b1;
    send_frame(8, 0, 32, RX_GOOD);
    send_simple_sounding(0, 0, 32, 4);
    wait_tx_done(10000);
    wait_rx_verdicts(10000);
    store_drain(300);
    check_counters("after scan mode");

    // BIST left by rst_tck_n alone
    for (int s = 20; s < 28; s++) set_directory(s, 1'b1, 4 * s, 8);
    lenient = 1'b1;
    pc_ready_watch = 1'b0;
    tap_testctrl(2'b10, previous);
    quiet = 1'b1;
    store_forget_all();
    bist_run("capture");
    quiet = 1'b0;
    @(negedge clk_tck);
    #2 rst_tck_n = 1'b0;
    #20 rst_tck_n = 1'b1;
    settle_after_abort();
    forget_configuration();
    wait_core_up("after BIST left by rst_tck_n");
    clear_counters();
    set_range(0, 1'b1, -1024, 1020);
    for (int s = 0; s < 64; s++) apb_expect(REG_DIR + 12'(4 * s), 32'h0, "directory after BIST");
    send_frame(21, 0, 8, RX_GOOD);
    send_simple_sounding(22, 0, 8, 4);
    wait_rx_verdicts(10000);
    core_cycles(2000);
    check_counters("frames for cleared slots");
    tap_idle(1);
    tap_testctrl(2'b00, previous);
    if (previous !== 2'b00) fail($sformatf("capture: TESTCTRL %b after rst_tck_n", previous));
  endtask

  // EDGE CASES
  // TAP scans through the pause states, soundings closed by the next ch_first, full-scale
  // element codes and frames of more than 511 beats.
  bit tap_expect_tdo [$];

  function automatic void tap_step(bit tms, bit tdi, bit tdo);
    tap_queue(tms, tdi);
    tap_expect_tdo.push_back(tdo);
  endfunction

  task automatic tap_run_checked(string what);
    int bad;
    tap_run();
    bad = -1;
    for (int k = 0; k < tap_expect_tdo.size(); k++) begin
      if (bad < 0 && (k >= tap_tdo.size() || tap_tdo[k] !== tap_expect_tdo[k])) bad = k;
    end
    if (bad >= 0)
      fail($sformatf("%s: jtag_tdo at TAP step %0d is %b, expected %b", what, bad,
                     bad < tap_tdo.size() ? tap_tdo[bad] : 1'bx, tap_expect_tdo[bad]));
    else pass_check();
    tap_expect_tdo.delete();
  endtask

  // From Run-Test/Idle, an instruction shifted in two halves with a pause between them
  function automatic void tap_ir_paused(logic [3:0] code);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b0, code[0], 1'b1);
    tap_step(1'b1, code[1], 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b0, code[2], 1'b1);
    tap_step(1'b1, code[3], 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
  endfunction

  task automatic tap_pause_checks();
    logic [63:0] captured;

    // Capture-IR straight to Update-IR loads the capture value 0101, which selects BYPASS
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_run_checked("IR capture to update");
    tap_dr(8, 64'hA5, captured);
    if (captured[7:1] !== 7'h25 || captured[0] !== 1'b0)
      fail($sformatf("instruction 0101: DR scan gives %h, not BYPASS", captured[7:0]));
    else pass_check();

    // IDCODE through Pause-IR, then a DR scan that pauses before and inside the shift
    tap_ir_paused(IR_IDCODE);
    tap_run_checked("IR scan with pauses");
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    for (int b = 0; b < 16; b++) tap_step(b == 15, 1'b0, IDCODE_VALUE[b]);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    for (int b = 16; b < 32; b++) tap_step(b == 31, 1'b0, IDCODE_VALUE[b]);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_run_checked("IDCODE scan with pauses");

    // Exit2-DR straight to Update-DR
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    for (int b = 0; b < 8; b++) tap_step(b == 7, 1'b0, IDCODE_VALUE[b]);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_run_checked("IDCODE scan left from Exit2-DR");

    // the paused instruction scan must also load a code that changes the DR
    tap_ir_paused(IR_BYPASS);
    tap_run_checked("BYPASS loaded with pauses");
    tap_dr(8, 64'h5A, captured);
    if (captured[7:1] !== 7'h5A || captured[0] !== 1'b0)
      fail($sformatf("BYPASS loaded with pauses: DR scan gives %h", captured[7:0]));
    else pass_check();
    tap_check_idcode("after the pause scans");
  endtask

  // Element codes over the whole 12-bit range, not a matrix with orthonormal columns
  function automatic matrix_t full_scale_matrix(int kind);
    matrix_t matrix;
    for (int e = 0; e < 32; e++) begin
      logic [11:0] code;
      case (kind)
        0: code = 12'h800;
        1: code = 12'h7FF;
        2: code = e % 2 == 0 ? 12'h800 : 12'h7FF;
        3: code = random_range(0, 2) == 0 ? 12'h000 : (random_range(0, 1) == 0 ? 12'h800 : 12'h7FF);
        default: code = 12'(random32());
      endcase
      matrix[12 * e +: 12] = code;
    end
    return matrix;
  endfunction

  task automatic test_edges();
    int tones [$];
    matrix_t matrices [$];

    power_on();
    configure_standard();
    pc_ready_watch = 1'b1;
    tap_reset();
    tap_pause_checks();

    // Soundings closed by the next ch_first. With the transmit port stalled the packer takes no
    // more events, and each sounding costs an event at its opening and one at its close. One of
    // the two rounds, which differ by a one-tone sounding, then finds no event space while an
    // open sounding waits to close.
    for (int round = 0; round < 2; round++) begin
      int frames_before;
      frames_before = tx_frames_seen;
      tx_hold = 1'b1;
      for (int n = 0; n < 3; n++) send_simple_sounding(n, 4 * n, 8, 4);
      if (round == 0) send_simple_sounding(3, 0, 1, 4);
      tones = '{0, 4, 5, 8};
      for (int n = 0; n < 4; n++) send_sounding((n + 1) % 4, tones, no_matrices, 1'b1);
      send_simple_sounding(1, -40, 3, 4);
      core_cycles(2000);
      if (tx_frames_seen != frames_before) fail("edges: a frame came out while tx_tready was low");
      tx_hold = 1'b0;
      wait_tx_done(20000);
    end

    // open soundings for an invalid slot and with no kept tone
    tones = '{0, 4, 5, 8, 12, 16, 17, 20, 24, 28, 32};
    send_sounding(4, tones, no_matrices, 1'b1);
    tones = '{1, 2, 3};
    send_sounding(2, tones, no_matrices, 1'b1);
    tones = '{-8, -4, 0};
    send_sounding(3, tones, no_matrices, 1'b1);
    send_simple_sounding(0, -40, 3, 4);
    wait_tx_done(20000);

    // full-scale element codes against the bench model
    tones.delete();
    for (int t = 0; t < 40; t++) begin
      tones.push_back(4 * t);
      matrices.push_back(full_scale_matrix(t < 4 ? t : 4));
    end
    send_sounding(2, tones, matrices);
    wait_tx_done(20000);

    // over-long frames, each dropped for its length
    send_frame(9, 0, 16, RX_HUGE);
    send_frame(10, 0, 200, RX_HUGE);
    send_frame(9, 0, 16, RX_GOOD);
    wait_rx_verdicts(20000);
    store_drain(300);
    check_counters("edges");
  endtask

  // COUNTER CARRY
  // Too long for the sign-off list: 65,530 frames of two beats, each dropped for its length,
  // bring RX_DROP_LEN close to the carry into its upper half, and single frames then step it
  // across with a read after each.
  function automatic void rx_short_frame(int n);
    rx_frame_t frame;
    rx_queue.push_back('{data: {87'd0, 9'd0, 13'd0, 11'(n), 2'd0, 6'(n % 64)}, last: 1'b0});
    rx_queue.push_back('{data: 128'(random32()), last: 1'b1});
    frame.outcome = OUT_LEN;
    frame.count = 0;
    frame.tones = 0;
    rx_frame_queue.push_back(frame);
  endfunction

  task automatic test_carry();
    logic [31:0] value;

    power_on();
    configure_standard();
    for (int n = 0; n < 65530; n++) begin
      while (rx_queue.size() > 32) @(posedge clk_core);
      rx_short_frame(n);
    end
    wait_rx_verdicts(20000);
    apb_expect(REG_RX_DROP_LEN, 32'(exp_rx_drop_len), "carry: before the carry");

    for (int n = 0; n < 12; n++) begin
      longint start;
      rx_short_frame(n);
      start = cycle;
      do apb_read(REG_RX_DROP_LEN, value);
      while (value < exp_rx_drop_len && cycle - start < 2000);
      if (value !== 32'(exp_rx_drop_len))
        fail($sformatf("carry: RX_DROP_LEN reads %h after frame %0d, expected %h", value, exp_rx_drop_len,
                       exp_rx_drop_len));
      else pass_check();
    end
    check_counters("carry");
  endtask

  // APB RESET OVER A WAITING ACCESS
  // An access started as the core leaves reset waits for the directory clear, and rst_apb_n
  // abandons it there. The access issued right after the release must be served as issued,
  // whether or not the abandoned write took effect before it.
  // Most trials run clk_apb at 1.5 ns. At 10 ns the shortest APB reset outlasts the clear, so
  // the abandoned access has been answered before the release and those trials rarely meet it.
  localparam logic [31:0] APB_RESET_A = 32'h0800_0100;
  localparam logic [31:0] APB_RESET_B = 32'h0800_0200;
  localparam logic [31:0] APB_RESET_EXTRA = 32'h8000_0123;
  localparam int NEXT_DIR_WRITE = 0;
  localparam int NEXT_EXTRA_WRITE = 1;
  localparam int NEXT_DIR_READ = 2;

  task automatic set_apb_period(real period);
    apb_half = period / 2.0;
  endtask

  task automatic apb_reset_trial(real apb_period, bit abandon_write, int next_kind);
    logic [31:0] unused;
    logic [31:0] answer;
    logic [31:0] dir_value;
    logic [31:0] extra_value;
    bit error;
    bit next_error;
    bit abandoned;
    int delay;
    string what;

    // rx_tready waits for the directory clear as well, so the trial starts on the other two readies
    set_apb_period(apb_period);
    core_reset_pulse(4);
    while (ch_ready !== 1'b1 || pc_req_ready !== 1'b1) @(posedge clk_core);

    // abandoned access to DIR_5, rst_apb_n low for four clk_apb periods
    delay = random_range(4, 24);
    fork
      apb_access(abandon_write, REG_DIR + 12'h14, APB_RESET_A, unused, error);
      begin
        wait (apb_psel === 1'b1);
        repeat (delay) @(posedge clk_core);
        #0.1 rst_apb_n = 1'b0;
        #(8.0 * apb_half) rst_apb_n = 1'b1;
      end
    join
    abandoned = apb_aborted;

    // the next access in the first clk_apb cycle after the release
    case (next_kind)
      NEXT_DIR_WRITE: apb_access(1'b1, REG_DIR + 12'h14, APB_RESET_B, answer, next_error);
      NEXT_EXTRA_WRITE: apb_access(1'b1, REG_EXTRA + 12'hC, APB_RESET_EXTRA, answer, next_error);
      default: apb_access(1'b0, REG_DIR + 12'h14, '0, answer, next_error);
    endcase
    apb_read(REG_DIR + 12'h14, dir_value);
    apb_read(REG_EXTRA + 12'hC, extra_value);

    what = $sformatf("rst_apb_n %0d core cycles into a %s of DIR_5 (clk_apb %0.1f ns)", delay,
                     abandon_write ? "write" : "read", apb_period);
    if (!abandoned) what = {what, ", which ended before it"};
    case (next_kind)
      NEXT_DIR_WRITE: what = {what, ", then a write of DIR_5"};
      NEXT_EXTRA_WRITE: what = {what, ", then a write of EXTRA_3"};
      default: what = {what, ", then a read of DIR_5"};
    endcase
    note($sformatf("apbreset: %s: next access %h PSLVERR %0d, DIR_5 %h, EXTRA_3 %h", what, answer, next_error,
                   dir_value, extra_value));
    if (next_error) begin
      fail($sformatf("%s: the access ended with PSLVERR", what));
      return;
    end
    case (next_kind)
      NEXT_DIR_WRITE: begin
        if (dir_value !== APB_RESET_B) fail($sformatf("%s: DIR_5 reads %h, not the %h written", what, dir_value, APB_RESET_B));
        else if (extra_value !== 32'h0) fail($sformatf("%s: EXTRA_3 reads %h, not 0", what, extra_value));
        else pass_check();
      end
      NEXT_EXTRA_WRITE: begin
        if (extra_value !== APB_RESET_EXTRA)
          fail($sformatf("%s: EXTRA_3 reads %h, not the %h written", what, extra_value, APB_RESET_EXTRA));
        else if (dir_value !== 32'h0 && !(abandon_write && dir_value === APB_RESET_A))
          fail($sformatf("%s: DIR_5 reads %h", what, dir_value));
        else pass_check();
      end
      default: begin
        if (answer !== dir_value)
          fail($sformatf("%s: the read returned %h, but DIR_5 reads %h afterwards", what, answer, dir_value));
        else if (dir_value !== 32'h0 && !(abandon_write && dir_value === APB_RESET_A))
          fail($sformatf("%s: DIR_5 reads %h", what, dir_value));
        else pass_check();
      end
    endcase
  endtask

  task automatic test_apbreset();
    power_on();
    for (int n = 0; n < 9; n++) apb_reset_trial(1.5, 1'b1, n % 3);
    for (int n = 0; n < 3; n++) apb_reset_trial(1.5, 1'b0, n == 2 ? NEXT_EXTRA_WRITE : NEXT_DIR_WRITE);
    for (int n = 0; n < 3; n++) apb_reset_trial(10.0, 1'b1, n);
    set_apb_period(10.0);
    wait_core_up("after the APB reset trials");
  endtask

  // SOUNDING TAIL AFTER A CORE RESET
  // The estimator is not reset with the block. Once the block is programmed again it sends the
  // rest of the slot 1 sounding without ch_first and then a slot 7 sounding. The rest must be
  // taken and discarded, with no frame and no count, and the slot 7 frame must come out alone.
  task automatic configure_tail();
    set_ng16(1'b0);
    set_range(0, 1'b1, -1020, -2);
    set_range(1, 1'b1, 2, 1020);
    for (int s = 0; s < 8; s++) set_directory(s, 1'b1, 256 * s, 2048);
    clear_counters();
  endtask

  task automatic tail_trial(int tail_slot);
    int tones [$];
    ch_item_t rest [$];
    int delay;
    int length;
    int taken;
    int count;
    int frames_before;

    configure_tail();
    for (int t = -1020; t <= -2; t += 4) tones.push_back(t);
    for (int t = 2; tones.size() < 300; t += 4) tones.push_back(t);
    taken = ch_accepted;
    send_sounding(1, tones, no_matrices);
    while (ch_accepted == taken) @(posedge clk_core);

    // rst_core_n in mid-sounding, with the transfers not yet taken kept back
    delay = random_range(50, 300);
    length = random_range(4, 9);
    core_cycles(delay);
    fork
      core_reset_pulse(length);
      begin
        do begin
          @(posedge clk_core);
          #0.2;
        end while (ch_ready !== 1'b0);
        rest = ch_queue;
        taken = ch_accepted - taken;
        abort_traffic();
      end
    join
    wait_core_up("tail: after rst_core_n");
    settle_after_abort();
    forget_configuration();
    clear_expected_counts();
    configure_tail();
    if (rest.size() == 0) begin
      fail($sformatf("tail: all 300 transfers were taken before rst_core_n, %0d cycles in", delay));
      return;
    end

    // the rest without ch_first, then the slot 7 sounding
    foreach (rest[k]) begin
      rest[k].first = 1'b0;
      rest[k].slot = 6'(k == 0 ? tail_slot : random_range(0, 63));
      ch_queue.push_back(rest[k]);
      ch_kept_queue.push_back(tone_kept(int'($signed(rest[k].tone))));
    end
    count = random_range(40, 240);
    tones.delete();
    for (int t = 0; t < count; t++) tones.push_back(-1020 + 4 * t);
    frames_before = tx_frames_seen;
    send_sounding(7, tones, no_matrices);
    wait_tx_done(20000);
    core_cycles(2000);
    note($sformatf("tail: rst_core_n %0d cycles in for %0d cycles, %0d transfers before it and %0d after it",
                   delay, length, taken, rest.size()));
    note($sformatf("tail: ch_slot %0d on the first transfer after it, then %0d tones for slot 7, %0d frame(s) out",
                   tail_slot, count, tx_frames_seen - frames_before));
    check_counters($sformatf("tail with ch_slot %0d", tail_slot));
  endtask

  task automatic test_tail();
    power_on();
    tail_trial(random_range(0, 7));
    tail_trial(random_range(8, 63));
    tail_trial(1);
  endtask

  // RECEIVE RATE
  // Frames come back to back with rx_tvalid high throughout, so in steady state a frame's first beat
  // is taken as a receive buffer frees, and the interval between first beats is the time the block
  // spends on a frame. Every partition must rebuild one tone every P cycles, and the parser passes
  // at most one frame every 11 cycles.
  localparam int RATE_FRAME_CYCLES = 11;

  task automatic rate_phase(int first_frame, int end_frame, int count);
    int low;
    int high;
    longint cycles;
    real frame_cycles;
    real tone_cycles;
    int limit;

    // the window leaves out the frames that filled the buffers and the change of frame size
    low = first_frame + 4;
    high = end_frame < rx_frame_start_cycle.size() ? end_frame : rx_frame_start_cycle.size() - 1;
    if (high - low < 4) begin
      fail($sformatf("rate: too few %0d-tone frames were taken for a window", count));
      return;
    end
    cycles = rx_frame_start_cycle[high] - rx_frame_start_cycle[low];
    frame_cycles = real'(cycles) / real'(high - low);
    tone_cycles = frame_cycles / (real'(count) / 4.0);
    limit = ((count + 3) / 4) * csx_sched_pkg::P;
    if (limit < RATE_FRAME_CYCLES) limit = RATE_FRAME_CYCLES;
    $display("rate: %0d-tone frames: %0.1f cycles a frame over %0d frames, %0.2f a tone per partition (slots_per_tone %0.1f), at most %0d",
             count, frame_cycles, high - low, tone_cycles, real'(csx_sched_pkg::L) * tone_cycles, limit);
    $display("FIGURE rate_frame_cycles_%0d %0.2f", count, frame_cycles);
    $display("FIGURE rate_tone_cycles_%0d %0.3f", count, tone_cycles);
    if (frame_cycles > real'(limit))
      fail($sformatf("rate: %0d-tone frames take %0.1f cycles a frame (%0.2f a tone per partition), more than %0d at P = %0d",
                     count, frame_cycles, tone_cycles, limit, csx_sched_pkg::P));
    else pass_check();
  endtask

  task automatic test_rate();
    int base;
    power_on();
    set_ng16(1'b0);
    for (int s = 0; s < 8; s++) set_directory(s, 1'b1, 256 * s, 256);
    clear_counters();
    rx_gap_percent = 0;
    pc_mode = PC_IDLE;

    // One frame is queued a cycle, which keeps rx_tvalid high because every frame has five beats
    // or more. Queuing them all in one time step would not converge in Verilator.
    base = rx_frame_start_cycle.size();
    for (int n = 0; n < 128; n++) begin
      if (n < 8) send_frame(n, 0, 256, RX_GOOD);
      else if (n < 68) send_frame(random_range(0, 7), 4 * random_range(0, 60), 16, RX_GOOD);
      else send_frame(random_range(0, 7), 4 * random_range(0, 63), 4, RX_GOOD);
      @(posedge clk_core);
    end
    wait_rx_verdicts(400000);
    if (rx_frame_start_cycle.size() - base != 128)
      fail($sformatf("rate: %0d of 128 frames were taken", rx_frame_start_cycle.size() - base));
    $display("rate: L = %0d, P = %0d, 128 frames in %0d cycles", csx_sched_pkg::L, csx_sched_pkg::P,
             rx_frame_start_cycle[rx_frame_start_cycle.size() - 1] - rx_frame_start_cycle[base]);
    rate_phase(base, base + 8, 256);
    rate_phase(base + 8, base + 68, 16);
    rate_phase(base + 68, base + 128, 4);

    store_drain(400);
    check_counters("rate");
  endtask

  // The bench's own state and settings go back to their start values between two tests of one run.
  task automatic between_tests();
    abort_traffic();
    core_cycles(20);
    settle_after_abort();
    forget_configuration();
    clear_expected_counts();
    store_forget_all();
    set_apb_period(10.0);
    set_core_period(core_period_plusarg);
    tck_running = 1'b1;
    tx_hold = 1'b0;
    tx_ready_percent = 100;
    ch_gap_percent = 0;
    rx_gap_percent = 0;
    pc_percent = 100;
    solid_watch = 1'b0;
    entry_watch = 1'b0;
    store_strict = 1'b0;
  endtask

  always @(posedge clk_core) begin
    if (trace && cycle % 2000 == 0)
      note($sformatf("cycle %0d: ch %0d accepted (%0d queued), rx %0d frames sent (%0d beats queued), tx %0d frames, %0d reads",
                     cycle, ch_accepted, ch_queue.size(), rx_frames_sent, rx_queue.size(), tx_frames_seen, pc_reads));
  end

  // MAIN
  longint watchdog_ns = 300000;

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (test_name == "carry") watchdog_ns = 2000000;
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    if ($value$plusargs("period_ns=%f", period)) core_period_plusarg = period;
    set_core_period(core_period_plusarg);
    forget_configuration();
    store_forget_all();
    check_model_vectors();
    $display("csx_tb: test %s seed %0d clk_core period %0.3f ns, L = %0d, P = %0d", test_name, seed, core_period,
             csx_sched_pkg::L, csx_sched_pkg::P);

    fork
      begin
        #(watchdog_ns * 1ns);
        $display("[%0t] watchdog: test %s did not finish", $time, test_name);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none

    // A list such as +test=tckstop,edges runs its tests one after another in one simulation.
    begin
      string names [$];
      int from;
      from = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          names.push_back(test_name.substr(from, k - 1));
          from = k + 1;
        end
      end
      foreach (names[n]) begin
        if (n > 0) between_tests();
        case (names[n])
          "workload": test_workload();
          "mixed": test_mixed();
          "frames": test_frames();
          "directory": test_directory();
          "tckstop": test_tckstop();
          "bistmid": test_bistmid();
          "hammer": test_hammer();
          "bistabort": test_bistabort();
          "tones": test_tones();
          "resets": test_resets();
          "capture": test_capture();
          "edges": test_edges();
          "carry": test_carry();
          "apbreset": test_apbreset();
          "tail": test_tail();
          "rate": test_rate();
          default: fail($sformatf("unknown test %s", names[n]));
        endcase
      end
    end

    $display("csx_tb: test %s: %0d checks, %0d errors, %0d reads, %0d tx frames, %0d rx frames, cycle %0d",
             test_name, checks, errors, pc_reads, tx_frames_seen, rx_frames_sent, cycle);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
