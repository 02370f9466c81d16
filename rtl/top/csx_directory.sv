// Station directory: one 64x28 SRAM shared by the clear sequence, the parser, the packer and APB.
module csx_directory (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // HARDWARE CLEAR
  input  logic         dir_clear_start,
  output logic         dir_busy,

  // PARSER LOOKUP
  input  logic         parse_req,      // one-cycle pulse
  input  logic [5:0]   parse_slot,
  output logic         parse_ack,
  output logic [27:0]  parse_entry,

  // PACKER LOOKUP
  input  logic         pack_req,       // one-cycle pulse
  input  logic [5:0]   pack_slot,
  output logic         pack_ack,
  output logic [27:0]  pack_entry,

  // APB WINDOW
  input  logic         dir_req,        // taken on its rising edge
  input  logic         dir_write,
  input  logic [5:0]   dir_index,
  input  logic [27:0]  dir_wdata,
  output logic         dir_ack,
  output logic [27:0]  dir_rdata,

  // BIST
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr6,
  input  logic [27:0]  bist_wdata28,
  output logic [27:0]  bist_rdata28
);

  // Only valid, base and limit are stored, and base[1:0] is kept 0 so that tone g of a station stays in
  // partition g mod 4.
  localparam logic [27:0] ENTRY_MASK = 28'hFFC_0FFF;

  // PORT REGISTERS
  // The requesters sit hundreds of microns away, so every request is taken into a register with no logic
  // in front of it. Slots and APB fields are held by their senders until the answer.
  logic        parse_req_in;
  logic [5:0]  parse_slot_in;
  logic        pack_req_in;
  logic [5:0]  pack_slot_in;
  logic        apb_req_in;
  logic        apb_write_in;
  logic [5:0]  apb_index_in;
  logic [27:0] apb_wdata_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_req_in <= 1'b0;
      pack_req_in  <= 1'b0;
      apb_req_in   <= 1'b0;
    end else begin
      parse_req_in <= parse_req;
      pack_req_in  <= pack_req;
      apb_req_in   <= dir_req;
    end
  end

  always_ff @(posedge clk) begin
    parse_slot_in <= parse_slot;
    pack_slot_in  <= pack_slot;
    apb_write_in  <= dir_write;
    apb_index_in  <= dir_index;
    apb_wdata_in  <= dir_wdata;
  end

  // REQUEST CAPTURE
  logic        parse_pending;
  logic [5:0]  parse_slot_q;
  logic        pack_pending;
  logic [5:0]  pack_slot_q;
  logic        apb_pending;
  logic        apb_write_q;
  logic [5:0]  apb_index_q;
  logic [27:0] apb_wdata_q;
  logic        apb_req_q;
  logic        grant_parse;
  logic        grant_pack;
  logic        grant_apb;

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_pending <= 1'b0;
      pack_pending  <= 1'b0;
      apb_pending   <= 1'b0;
      apb_req_q     <= 1'b0;
    end else begin
      apb_req_q <= apb_req_in;
      if (parse_req_in)
        parse_pending <= 1'b1;
      else if (grant_parse)
        parse_pending <= 1'b0;
      if (pack_req_in)
        pack_pending <= 1'b1;
      else if (grant_pack)
        pack_pending <= 1'b0;
      if (apb_req_in && !apb_req_q)
        apb_pending <= 1'b1;
      else if (grant_apb)
        apb_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (parse_req_in)
      parse_slot_q <= parse_slot_in;
    if (pack_req_in)
      pack_slot_q <= pack_slot_in;
    if (apb_req_in && !apb_req_q) begin
      apb_write_q <= apb_write_in;
      apb_index_q <= apb_index_in;
      apb_wdata_q <= apb_wdata_in & ENTRY_MASK;
    end
  end

  // CLEAR SEQUENCE
  // The clear also starts with every reset, because the parser and the APB window must not see stale
  // words before the first dir_clear_start pulse.
  logic       clearing;
  logic [5:0] clear_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (dir_clear_start) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clearing    <= clear_index != 6'd63;
      clear_index <= clear_index + 6'd1;
    end
  end

  // The busy output is a copy of the clearing flag in its own register, because it runs to the parser and
  // the register file and the clear counter should not drive those wires.
  always_ff @(posedge clk) begin
    if (rst || dir_clear_start)
      dir_busy <= 1'b1;
    else if (clearing)
      dir_busy <= clear_index != 6'd63;
  end

  // ARBITER
  logic        sram_ce;
  logic        sram_we;
  logic [5:0]  sram_addr;
  logic [27:0] sram_wdata;
  logic [27:0] sram_rdata;

  // The SRAM is gated by a local copy of the reset, so that the reset tree does not reach the macro pins.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign grant_parse = !rst_q && !clearing && parse_pending;
  assign grant_pack  = !rst_q && !clearing && !parse_pending && pack_pending;
  assign grant_apb   = !rst_q && !clearing && !parse_pending && !pack_pending && apb_pending;

  always_comb begin
    sram_ce    = 1'b0;
    sram_we    = 1'b0;
    sram_addr  = apb_index_q;
    sram_wdata = apb_wdata_q;
    if (rst_q) begin
      sram_ce = 1'b0;
    end else if (clearing) begin
      sram_ce    = 1'b1;
      sram_we    = 1'b1;
      sram_addr  = clear_index;
      sram_wdata = '0;
    end else if (grant_parse) begin
      sram_ce   = 1'b1;
      sram_addr = parse_slot_q;
    end else if (grant_pack) begin
      sram_ce   = 1'b1;
      sram_addr = pack_slot_q;
    end else if (grant_apb) begin
      sram_ce = 1'b1;
      sram_we = apb_write_q;
    end
  end

  csx_sram_64x28 u_dir_sram (
    .clk        (clk),
    .ce         (sram_ce),
    .we         (sram_we),
    .addr       (sram_addr),
    .wdata      (sram_wdata),
    .rdata      (sram_rdata),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr6),
    .bist_wdata (bist_wdata28),
    .test_mode  (test_mode)
  );

  assign bist_rdata28 = sram_rdata;

  // RESPONSE
  logic [2:0]  read_owner;    // parser, packer, APB
  logic [2:0]  ack_q;
  logic [27:0] entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_owner <= '0;
      ack_q      <= '0;
    end else begin
      read_owner <= {grant_apb, grant_pack, grant_parse};
      ack_q      <= read_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_owner)
      entry_q <= sram_rdata;
  end

  // ANSWER REGISTERS
  // One copy per requester, free to be placed toward it.
  always_ff @(posedge clk) begin
    if (rst) begin
      parse_ack <= 1'b0;
      pack_ack  <= 1'b0;
      dir_ack   <= 1'b0;
    end else begin
      parse_ack <= ack_q[0];
      pack_ack  <= ack_q[1];
      dir_ack   <= ack_q[2];
    end
  end

  always_ff @(posedge clk) begin
    parse_entry <= entry_q;
    pack_entry  <= entry_q;
    dir_rdata   <= entry_q;
  end

endmodule
