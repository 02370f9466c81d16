// Core-side register file, event counters and directory window behind the APB handshake.
module csx_regs (
  input  logic        clk,
  input  logic        rst,                 // functional reset
  input  logic        test_mode,
  input  logic        bist_mode,
  input  logic        req,                 // clk_apb domain
  input  logic [11:0] req_addr,            // held while req is high
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,           // held while ack is high
  output logic        ack_error,
  output logic        cfg_ng16,
  output logic [95:0] cfg_range_first,
  output logic [95:0] cfg_range_last,
  output logic [7:0]  cfg_range_en,
  output logic [95:0] cfg_extra,
  output logic [7:0]  cfg_extra_en,
  input  logic        ev_tx_frame,
  input  logic        ev_tx_drop_dir,
  input  logic        ev_rx_frame,
  input  logic        ev_rx_drop_crc,
  input  logic        ev_rx_drop_len,
  input  logic        ev_rx_drop_dir,
  input  logic        dir_busy,
  output logic        dir_req,
  output logic        dir_write,
  output logic [5:0]  dir_index,
  output logic [27:0] dir_wdata,
  input  logic        dir_ack,
  input  logic [27:0] dir_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4353_5801;
  localparam int COUNTERS = 6;

  // HANDSHAKE
  logic req_sync;

  csx_sync #(.WIDTH(1)) u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    DIRECTORY,
    ANSWER
  } access_state_t;

  // After a reset or a test mode the port serves a request only once it has
  // seen req low, because the APB side ends an access seen in reset with an error.
  access_state_t state_q;
  logic          armed_q;
  logic          ack_q;
  logic          halt_q;
  logic          dropped_q;               // req fell before the answer
  logic          abandoned;

  // A local copy of the reset keeps the wide reset tree out of the access sequence.
  always_ff @(posedge clk) begin
    halt_q <= rst || test_mode;
  end

  // ACCESS REGISTERS
  logic [11:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic        error_q;

  always_ff @(posedge clk) begin
    if (state_q == IDLE && req_sync && armed_q) begin
      addr_q <= req_addr;
      write_q <= req_write;
      wdata_q <= req_wdata;
    end
  end

  // DECODE
  logic [9:0]  word;
  logic [31:0] read_value;
  logic        access_error;
  logic        dir_hit;
  logic        ctrl_hit;
  logic [7:0]  range_hit;
  logic [7:0]  extra_hit;
  logic [COUNTERS-1:0] counter_hit;

  logic        ng16_q;
  logic [11:0] range_first_q [8];
  logic [11:0] range_last_q [8];
  logic [7:0]  range_en_q;
  logic [11:0] extra_q [8];
  logic [7:0]  extra_en_q;
  logic [31:0] counter_value [COUNTERS];
  logic [COUNTERS-1:0] carry_q;

  assign word = addr_q[11:2];

  always_comb begin
    read_value = '0;
    access_error = 1'b0;
    dir_hit = 1'b0;
    ctrl_hit = 1'b0;
    range_hit = '0;
    extra_hit = '0;
    counter_hit = '0;
    if (addr_q[1:0] != 2'b00) begin
      access_error = 1'b1;
    end else if (addr_q[11:8] == 4'h4) begin
      dir_hit = 1'b1;
    end else if (word[9:3] == 7'h02) begin
      range_hit[word[2:0]] = 1'b1;
      read_value = {range_en_q[word[2:0]], 3'd0, range_last_q[word[2:0]], 4'd0, range_first_q[word[2:0]]};
    end else if (word[9:3] == 7'h03) begin
      extra_hit[word[2:0]] = 1'b1;
      read_value = {extra_en_q[word[2:0]], 19'd0, extra_q[word[2:0]]};
    end else begin
      case (word)
        10'h000: begin
          read_value = ID_VALUE;
          access_error = write_q;
        end
        10'h001: begin
          ctrl_hit = 1'b1;
          read_value = {31'd0, ng16_q};
        end
        10'h002: begin
          read_value = {29'd0, test_mode, bist_mode, dir_busy};
          access_error = write_q;
        end
        10'h004: begin
          counter_hit[0] = 1'b1;
          read_value = counter_value[0];
        end
        10'h005: begin
          counter_hit[1] = 1'b1;
          read_value = counter_value[1];
        end
        10'h006: begin
          counter_hit[2] = 1'b1;
          read_value = counter_value[2];
        end
        10'h007: begin
          counter_hit[3] = 1'b1;
          read_value = counter_value[3];
        end
        10'h008: begin
          counter_hit[4] = 1'b1;
          read_value = counter_value[4];
        end
        10'h009: begin
          counter_hit[5] = 1'b1;
          read_value = counter_value[5];
        end
        default: begin
          access_error = 1'b1;
        end
      endcase
    end
  end

  // ACCESS SEQUENCE
  // The decode is registered before any register is written, so that the address
  // compare and the 32-bit counter update sit in different cycles.
  logic                decode;
  logic                write_ok;
  logic                dir_hit_q;
  logic                write_ctrl_q;
  logic [7:0]          write_range_q;
  logic [7:0]          write_extra_q;
  logic [COUNTERS-1:0] write_counter_q;
  logic                dir_req_q;

  // A counter read waits while that counter carries into its upper half.
  assign decode = state_q == DECODE && !(|(counter_hit & carry_q));
  assign write_ok = decode && write_q && !access_error;

  always_ff @(posedge clk) begin
    if (halt_q) begin
      dir_hit_q <= 1'b0;
      write_ctrl_q <= 1'b0;
      write_range_q <= '0;
      write_extra_q <= '0;
      write_counter_q <= '0;
    end else begin
      dir_hit_q <= decode && dir_hit;
      write_ctrl_q <= write_ok && ctrl_hit;
      write_range_q <= write_ok ? range_hit : '0;
      write_extra_q <= write_ok ? extra_hit : '0;
      write_counter_q <= write_ok ? counter_hit : '0;
    end
  end

  // An access whose req falls before it is answered, as at an APB reset, finishes
  // without an acknowledge. The APB side may already hold a new request, which is
  // then taken from IDLE instead of being answered with the old result.
  assign abandoned = dropped_q || !req_sync;

  always_ff @(posedge clk) begin
    if (halt_q) begin
      state_q <= IDLE;
      armed_q <= 1'b0;
      ack_q <= 1'b0;
      dir_req_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed_q <= 1'b1;
      end
      dropped_q <= state_q != IDLE && abandoned;
      case (state_q)
        IDLE: begin
          if (req_sync && armed_q) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (decode) begin
            state_q <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (dir_hit_q) begin
            dir_req_q <= 1'b1;
            state_q <= DIRECTORY;
          end else if (abandoned) begin
            state_q <= IDLE;
          end else begin
            ack_q <= 1'b1;
            state_q <= ANSWER;
          end
        end
        DIRECTORY: begin
          if (dir_ack) begin
            dir_req_q <= 1'b0;
            ack_q <= !abandoned;
            state_q <= abandoned ? IDLE : ANSWER;
          end
        end
        ANSWER: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Answer registers have no reset so that a core reset cannot change them while
  // the APB side may still be sampling them behind its synchronizer.
  always_ff @(posedge clk) begin
    if (decode) begin
      rdata_q <= read_value;
      error_q <= access_error;
    end else if (state_q == DIRECTORY && dir_ack) begin
      rdata_q <= write_q ? 32'd0 : {4'd0, dir_rdata};
      error_q <= 1'b0;
    end
  end

  assign ack = ack_q;
  assign ack_rdata = rdata_q;
  assign ack_error = error_q;

  // DIRECTORY WINDOW
  // Base bits [17:16] are written as zero, as are the unused bits [15:12].
  assign dir_req = dir_req_q;
  assign dir_write = write_q;
  assign dir_index = addr_q[7:2];
  assign dir_wdata = {wdata_q[27:18], 6'd0, wdata_q[11:0]};

  // CONTROL AND TONE GROUPING
  always_ff @(posedge clk) begin
    if (rst) begin
      ng16_q <= 1'b0;
    end else if (write_ctrl_q) begin
      ng16_q <= wdata_q[0];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_grouping
    always_ff @(posedge clk) begin
      if (rst) begin
        range_first_q[k] <= '0;
        range_last_q[k] <= '0;
        range_en_q[k] <= 1'b0;
      end else if (write_range_q[k]) begin
        range_first_q[k] <= wdata_q[11:0];
        range_last_q[k] <= wdata_q[27:16];
        range_en_q[k] <= wdata_q[31];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        extra_q[k] <= '0;
        extra_en_q[k] <= 1'b0;
      end else if (write_extra_q[k]) begin
        extra_q[k] <= wdata_q[11:0];
        extra_en_q[k] <= wdata_q[31];
      end
    end

    assign cfg_range_first[12*k +: 12] = range_first_q[k];
    assign cfg_range_last[12*k +: 12] = range_last_q[k];
    assign cfg_extra[12*k +: 12] = extra_q[k];
  end

  assign cfg_ng16 = ng16_q;
  assign cfg_range_en = range_en_q;
  assign cfg_extra_en = extra_en_q;

  // EVENT COUNTERS
  // A write clears the counter and still counts an event of the same cycle.
  logic [COUNTERS-1:0] event_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= {ev_tx_drop_dir, ev_rx_drop_dir, ev_rx_drop_len, ev_rx_drop_crc, ev_rx_frame, ev_tx_frame};
    end
  end

  // Each counter is split into halves with a registered carry, so that no 32-bit
  // increment has to fit in one cycle.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic        carry_bit_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        low_q <= '0;
        high_q <= '0;
        carry_bit_q <= 1'b0;
      end else if (write_counter_q[k]) begin
        low_q <= {15'd0, event_q[k]};
        high_q <= '0;
        carry_bit_q <= 1'b0;
      end else begin
        if (event_q[k]) begin
          low_q <= low_q + 16'd1;
        end
        carry_bit_q <= event_q[k] && (low_q == 16'hFFFF);
        if (carry_bit_q) begin
          high_q <= high_q + 16'd1;
        end
      end
    end

    assign counter_value[k] = {high_q, low_q};
    assign carry_q[k] = carry_bit_q;
  end

endmodule
