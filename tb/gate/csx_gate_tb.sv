`timescale 1ns / 1ps

module csx_gate_tb;

  localparam real CORE_PERIOD = 0.709;
  localparam real APB_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;

  localparam logic [31:0] ID_VALUE = 32'h4353_5801;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C5A_0001;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RX_FRAMES = 12'h014;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TESTCTRL = 4'b0010;
  localparam logic [3:0] IR_BISTSTAT = 4'b0011;

  localparam int LATENCY_LIMIT = 7;
  localparam int SRAM_COUNT = 29;

  // DUT PORTS
  logic         clk_core = 1'b0;
  logic         clk_apb = 1'b0;
  logic         clk_tck = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_apb_n = 1'b1;
  logic         rst_tck_n = 1'b0;  // held low from power-up, as the interface requires
  logic         ch_valid = 1'b0;
  logic         ch_ready;
  logic [383:0] ch_data = '0;
  logic [11:0]  ch_tone = '0;
  logic         ch_first = 1'b0;
  logic         ch_last = 1'b0;
  logic [5:0]   ch_slot = '0;
  logic         pc_req_valid = 1'b0;
  logic         pc_req_ready;
  logic [10:0]  pc_req_index = '0;
  logic         pc_rsp_valid;
  logic [383:0] pc_rsp_data;
  logic         tx_tvalid;
  logic         tx_tlast;
  logic [127:0] tx_tdata;
  logic         tx_tready = 1'b1;
  logic         rx_tvalid = 1'b0;
  logic         rx_tlast = 1'b0;
  logic [127:0] rx_tdata = '0;
  logic         rx_tready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic         scan_en = 1'b0;
  logic [111:0] scan_in = '0;
  logic [111:0] scan_out;

  csx_top u_dut (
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

  // CLOCKS
  // The three clocks start at unrelated offsets, as they would on a board.
  initial begin
    #0.2;
    forever begin
      #0.355 clk_core = 1'b1;
      #0.354 clk_core = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  initial begin
    #3.7;
    forever #(TCK_PERIOD / 2) clk_tck = ~clk_tck;
  end

  // BOOKKEEPING
  string test_name = "reset";
  string fault_name = "none";
  string cases_dir = "tests/cases";
  int errors = 0;
  longint cycle = 0;

  always @(negedge clk_core) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("[%t] FAIL %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  task automatic finish_test();
    if (errors == 0) note($sformatf("gate test %s: PASS", test_name));
    else begin
      note($sformatf("gate test %s: FAIL, %0d errors", test_name, errors));
      $error("gate test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // A hung netlist must end as a failure, not as a run that never returns.
  initial begin
    real limit_ns;
    if (!$value$plusargs("timeout_ns=%f", limit_ns)) limit_ns = 200000.0;
    #(limit_ns);
    fail($sformatf("no result after %0.0f ns", limit_ns));
    finish_test();
  end

  // RESETS
  // Each reset is held for exactly its minimum length, from a time that is not
  // aligned to its clock.
  real core_release_time = 0.0;
  real apb_release_time = 0.0;
  real tck_release_time = 0.0;

  task automatic pulse_core_reset();
    @(negedge clk_core);
    #0.1 rst_core_n = 1'b0;
    #(4 * CORE_PERIOD) rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic pulse_apb_reset();
    @(negedge clk_apb);
    #0.3 rst_apb_n = 1'b0;
    #(4 * APB_PERIOD) rst_apb_n = 1'b1;
    apb_release_time = $realtime;
  endtask

  // TMS stays high around the release, so the controller stays in Test-Logic-Reset.
  task automatic pulse_tck_reset();
    jtag_tms = 1'b1;
    @(negedge clk_tck);
    #0.7 rst_tck_n = 1'b0;
    #(TCK_PERIOD) rst_tck_n = 1'b1;
    tck_release_time = $realtime;
  endtask

  task automatic apply_resets(string order);
    case (order)
      "together": begin
        fork
          pulse_core_reset();
          pulse_apb_reset();
          pulse_tck_reset();
        join
      end
      "core_first": begin
        pulse_core_reset();
        pulse_apb_reset();
        pulse_tck_reset();
      end
      "tck_first": begin
        pulse_tck_reset();
        pulse_apb_reset();
        pulse_core_reset();
      end
      "no_core": begin
        fork
          pulse_apb_reset();
          pulse_tck_reset();
        join
      end
      default: fail($sformatf("unknown reset order %s", order));
    endcase
    note($sformatf("resets (%s) released: core %0.3f ns, apb %0.3f ns, tck %0.3f ns", order,
                   core_release_time, apb_release_time, tck_release_time));
  endtask

  // The logic leaves reset about 68 clk_core cycles after rst_core_n rises, and the
  // APB side 3 clk_apb cycles after rst_apb_n rises.
  function automatic real reset_end_time();
    real end_time;
    end_time = core_release_time + 72 * CORE_PERIOD;
    if (apb_release_time + 5 * APB_PERIOD > end_time) end_time = apb_release_time + 5 * APB_PERIOD;
    if (tck_release_time + TCK_PERIOD > end_time) end_time = tck_release_time + TCK_PERIOD;
    return end_time;
  endfunction

  task automatic wait_reset_end();
    real end_time;
    end_time = reset_end_time();
    if (end_time > $realtime) #(end_time - $realtime);
  endtask

  // APB MASTER
  // Signals change between the edges of clk_apb, and PREADY is looked at there too.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge clk_apb);
      if (apb_pready === 1'b1) break;
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb_pready is %b during an access to %h", apb_pready, address));
        break;
      end
      waited++;
      if (waited == 500) begin
        fail($sformatf("APB access to %h: no PREADY after 500 cycles", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) fail($sformatf("APB write to %h ended with PSLVERR %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) fail($sformatf("APB read of %h ended with PSLVERR %b", address, error));
  endtask

  // TAP MASTER
  // TMS and TDI change on the falling edge of clk_tck and TDO is taken on the rising
  // edge, where the controller samples.
  logic tap_out [$];

  task automatic tap_step(logic tms, logic tdi);
    @(negedge clk_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge clk_tck);
    tap_out.push_back(jtag_tdo);
  endtask

  task automatic tap_reset();
    repeat (6) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Both scans start and end in Run-Test/Idle.
  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_out.delete();
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int b = 0; b < 4; b++) tap_step(b == 3, code[b]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int b = 0; b < 4; b++) captured[b] = tap_out[4 + b];
    if (captured !== 4'b0101) fail($sformatf("TAP instruction capture %b, expected 0101", captured));
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    tap_out.delete();
    captured = '0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int b = 0; b < length; b++) tap_step(b == length - 1, data[b]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int b = 0; b < length; b++) captured[b] = tap_out[3 + b];
  endtask

  task automatic tap_check_idcode();
    logic [31:0] captured;
    tap_ir(IR_IDCODE);
    tap_dr(32, '0, captured);
    if (captured !== IDCODE_VALUE) fail($sformatf("IDCODE %h, expected %h", captured, IDCODE_VALUE));
    else note("IDCODE read through the TAP");
  endtask

  // TEST: RESET
  // Every register starts unknown. After the resets every control output must be
  // known at each sample, core outputs between the edges of clk_core, APB outputs
  // between the edges of clk_apb and jtag_tdo at the rising edge of clk_tck.
  bit checking = 1'b0;
  bit scan_out_known = 1'b0;    // scan_out is specified only before stitching, as 0
  int unknown_samples [string];
  int samples = 0;

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        fail($sformatf("%s is %b after reset", name, value));
      end
      unknown_samples[name]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      check_known("ch_ready", ch_ready);
      check_known("pc_req_ready", pc_req_ready);
      check_known("pc_rsp_valid", pc_rsp_valid);
      check_known("tx_tvalid", tx_tvalid);
      check_known("tx_tlast", tx_tlast);
      check_known("rx_tready", rx_tready);
      if (scan_out_known) check_known("scan_out", ^scan_out);
    end
  end

  always @(negedge clk_apb) begin
    if (checking) begin
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
    end
  end

  always @(posedge clk_tck) begin
    if (checking) check_known("jtag_tdo", jtag_tdo);
  end

  task automatic run_reset_test();
    string order;
    int window;
    logic [31:0] data;
    int scan_unknown;
    if (!$value$plusargs("order=%s", order)) order = "together";
    if (!$value$plusargs("window=%d", window)) window = 400;
    if (fault_name == "no_core_reset") order = "no_core";
    scan_out_known = $test$plusargs("scan_out_known");

    core_cycles(20);
    apply_resets(order);
    wait_reset_end();
    note($sformatf("reset ended at %0.3f ns, checking %0d clk_core cycles", $realtime, window));
    checking = 1'b1;
    core_cycles(window / 2);

    // An APB read and a TAP scan in the window keep the outputs moving.
    apb_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID register %h, expected %h", data, ID_VALUE));
    tap_reset();
    tap_check_idcode();
    core_cycles(window / 2);
    checking = 1'b0;

    scan_unknown = 0;
    for (int b = 0; b < 112; b++) if ($isunknown(scan_out[b])) scan_unknown++;
    note($sformatf("%0d core samples; scan_out (%s) has %0d unknown bits of 112", samples,
                   scan_out_known ? "checked" : "not checked", scan_unknown));
    foreach (unknown_samples[name]) note($sformatf("%s unknown in %0d samples", name, unknown_samples[name]));
  endtask

  // TEST: READ LATENCY
  // The precoder model works between the edges of clk_core. A request presented in
  // cycle k is accepted at the edge that ends cycle k if pc_req_ready is high there,
  // and its latency is the cycle in which pc_rsp_valid is high less the cycle in
  // which pc_req_valid first rose for it.
  longint request_first [$];
  logic [10:0] request_index [$];
  int latency_max = 0;
  int latency_count [int];
  int responses = 0;
  int ready_low_cycles = 0;
  bit late_response = 1'b0;
  logic [1:0] late_valid = '0;
  logic [383:0] late_data [2];
  logic [383:0] response_words [int];
  bit watching = 1'b0;

  always @(negedge clk_core) begin
    logic valid_seen;
    logic [383:0] data_seen;
    // The fault run hands the monitor every response two cycles late.
    late_valid <= {late_valid[0], pc_rsp_valid};
    late_data[0] <= pc_rsp_data;
    late_data[1] <= late_data[0];
    valid_seen = late_response ? late_valid[1] : pc_rsp_valid;
    data_seen = late_response ? late_data[1] : pc_rsp_data;
    if (watching) begin
      if ($isunknown(valid_seen)) fail($sformatf("pc_rsp_valid is %b", valid_seen));
      else if (valid_seen) begin
        if (request_first.size() == 0) fail("response without a request");
        else begin
          int latency;
          latency = int'(cycle - request_first.pop_front());
          response_words[request_index.pop_front()] = data_seen;
          responses++;
          if (!latency_count.exists(latency)) latency_count[latency] = 0;
          latency_count[latency]++;
          if (latency > latency_max) latency_max = latency;
          if (latency > LATENCY_LIMIT) fail($sformatf("read latency %0d cycles", latency));
        end
      end
      if (pc_req_ready === 1'b0) ready_low_cycles++;
    end
  end

  // Presents a request, holds it until accepted and returns after the accepting edge.
  task automatic read_request(logic [10:0] index);
    longint first;
    @(negedge clk_core);
    pc_req_valid = 1'b1;
    pc_req_index = index;
    first = cycle;
    while (pc_req_ready !== 1'b1) begin
      if (cycle - first > 50) begin
        fail($sformatf("read of %0d not accepted in 50 cycles", index));
        break;
      end
      @(negedge clk_core);
    end
    request_first.push_back(first);
    request_index.push_back(index);
  endtask

  task automatic read_idle(int count);
    @(negedge clk_core);
    pc_req_valid = 1'b0;
    core_cycles(count - 1);
  endtask

  task automatic wait_responses();
    longint start;
    start = cycle;
    @(negedge clk_core);
    pc_req_valid = 1'b0;
    while (request_first.size() != 0 && cycle - start < 40) @(negedge clk_core);
    if (request_first.size() != 0) fail($sformatf("%0d reads never answered", request_first.size()));
  endtask

  // Receive vectors of the reference model: APB setup, frame beats and stored words.
  logic [43:0]  apb_vector [0:63];
  logic [128:0] beat_vector [0:1023];
  logic [394:0] store_vector [0:511];
  logic [3:0]   outcome_vector [0:63];
  bit frames_sent = 1'b0;

  task automatic send_frames();
    int count;
    count = int'(beat_vector[0]);
    for (int b = 1; b <= count; b++) begin
      @(negedge clk_core);
      rx_tvalid = 1'b1;
      rx_tdata = beat_vector[b][127:0];
      rx_tlast = beat_vector[b][128];
      while (rx_tready !== 1'b1) @(negedge clk_core);
    end
    @(negedge clk_core);
    rx_tvalid = 1'b0;
    rx_tlast = 1'b0;
    frames_sent = 1'b1;
    note($sformatf("%0d receive beats sent", count));
  endtask

  // Bank 0 words of one partition (index[1:0] = partition, even parity of index[10:2])
  function automatic logic [10:0] bank0_index(int partition, int n);
    logic [8:0] address;
    address = 9'(n * 37);
    address[0] = address[0] ^ (^address);
    return {address, 2'(partition)};
  endfunction

  task automatic run_latency_test();
    int ready_low_by_partition [4] = '{0, 0, 0, 0};
    int low_before;
    int accepted;
    int stored;
    logic [31:0] data;
    longint start;
    late_response = fault_name == "late_response";

    core_cycles(20);
    apply_resets("together");
    wait_reset_end();
    start = cycle;
    while (pc_req_ready !== 1'b1 && cycle - start < 200) @(negedge clk_core);
    if (pc_req_ready !== 1'b1) fail("pc_req_ready never rose after reset");
    core_cycles(70);
    watching = 1'b1;

    // Empty store: back to back, with gaps, and all four partitions
    for (int n = 0; n < 64; n++) read_request(11'(n * 29));
    for (int n = 0; n < 64; n++) begin
      read_request(11'($urandom_range(2047)));
      if (n % 5 == 0) read_idle(1 + n % 3);
    end
    wait_responses();
    note($sformatf("empty store: %0d responses, largest latency %0d", responses, latency_max));

    // Rebuilt words waiting behind reads to their bank make pc_req_ready drop. The reads
    // move from partition to partition, so that each partition's wr_urgent has its turn.
    $readmemh({cases_dir, "/rx_apb.hex"}, apb_vector);
    $readmemh({cases_dir, "/rx_beats.hex"}, beat_vector);
    $readmemh({cases_dir, "/rx_store.hex"}, store_vector);
    $readmemh({cases_dir, "/rx_outcome.hex"}, outcome_vector);
    for (int k = 1; k <= int'(apb_vector[0]); k++) apb_write(apb_vector[k][43:32], apb_vector[k][31:0]);
    fork
      send_frames();
      begin
        int n;
        int partition;
        n = 0;
        while (!frames_sent || n < 1600) begin
          partition = (n / 64) % 4;
          low_before = ready_low_cycles;
          read_request(bank0_index(partition, n));
          ready_low_by_partition[partition] += ready_low_cycles - low_before;
          n++;
        end
      end
    join
    wait_responses();
    note($sformatf("under write pressure: %0d responses, %0d cycles with pc_req_ready low, largest latency %0d",
                   responses, ready_low_cycles, latency_max));
    for (int p = 0; p < 4; p++)
      note($sformatf("reads to partition %0d bank 0: pc_req_ready low in %0d cycles", p, ready_low_by_partition[p]));
    if (ready_low_cycles == 0) fail("pc_req_ready never fell under write pressure, so no read waited");

    // Rebuilt words read back
    core_cycles(1500);
    accepted = 0;
    for (int f = 1; f <= int'(outcome_vector[0]); f++) if (outcome_vector[f] == 0) accepted++;
    apb_read(REG_RX_FRAMES, data);
    if (data !== 32'(accepted)) fail($sformatf("RX_FRAMES %0d, expected %0d", data, accepted));
    stored = int'(store_vector[0]);
    response_words.delete();
    for (int s = 1; s <= stored; s++) read_request(store_vector[s][394:384]);
    wait_responses();
    for (int s = 1; s <= stored; s++) begin
      int index;
      index = int'(store_vector[s][394:384]);
      if (!response_words.exists(index)) fail($sformatf("no response for index %0d", index));
      else if (response_words[index] !== store_vector[s][383:0])
        fail($sformatf("index %0d read %h, expected %h", index, response_words[index], store_vector[s][383:0]));
    end
    watching = 1'b0;

    note($sformatf("rebuilt words: %0d read back", stored));
    foreach (latency_count[latency]) note($sformatf("latency %0d: %0d reads", latency, latency_count[latency]));
    note($sformatf("reads %0d, largest latency %0d cycles (limit %0d)", responses, latency_max, LATENCY_LIMIT));
    if (responses == 0) fail("no read completed");
  endtask

  // TEST: MEMORY BIST UNDER TAP
  task automatic run_march_test();
    logic [31:0] captured;
    logic [29:0] status;
    string failing;
    int polls;
    longint start;

    core_cycles(20);
    apply_resets("together");
    wait_reset_end();
    core_cycles(80);
    tap_reset();
    tap_check_idcode();

    tap_ir(IR_TESTCTRL);
    tap_dr(2, 32'b10, captured);
    if (captured[1:0] !== 2'b00) fail($sformatf("TESTCTRL captured %b before BIST, expected 00", captured[1:0]));
    start = cycle;
    note("bist_mode set through TESTCTRL");

    // One March C- pass over 256 words takes 2,560 cycles, so a few polls suffice.
    tap_ir(IR_BISTSTAT);
    polls = 0;
    status = '0;
    while (polls < 40) begin
      tap_dr(30, '0, captured);
      status = captured[29:0];
      polls++;
      if (status[0] !== 1'b0) break;
      #1000;
    end
    note($sformatf("BISTSTAT %b after %0d polls, %0d clk_core cycles", status, polls, cycle - start));

    failing = "";
    for (int k = 0; k < SRAM_COUNT; k++)
      if (status[k + 1] !== 1'b0) failing = {failing, $sformatf(" %0d", k)};
    note($sformatf("fail bits set:%s", failing == "" ? " none" : failing));
    if (status[0] !== 1'b1) fail($sformatf("BIST done is %b", status[0]));
    if (status[29:1] !== '0) fail($sformatf("BIST fail bits %b", status[29:1]));

    // Leaving BIST lets the readies return after the directory clear.
    tap_ir(IR_TESTCTRL);
    tap_dr(2, 32'b00, captured);
    if (captured[1:0] !== 2'b10) fail($sformatf("TESTCTRL captured %b during BIST, expected 10", captured[1:0]));
    core_cycles(150);
    if (ch_ready !== 1'b1 || pc_req_ready !== 1'b1 || rx_tready !== 1'b1)
      fail($sformatf("readies %b %b %b after BIST", ch_ready, pc_req_ready, rx_tready));
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault_name));
    void'($value$plusargs("cases=%s", cases_dir));
    note($sformatf("gate test %s, fault %s", test_name, fault_name));
    case (test_name)
      "reset":   run_reset_test();
      "latency": run_latency_test();
      "march":   run_march_test();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
