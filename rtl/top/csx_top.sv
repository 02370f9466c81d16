// Top of the block: four partitions, frame units, read port and test control.
module csx_top (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         clk_tck,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,
  input  logic         rst_tck_n,

  // CHANNEL INPUT
  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [383:0] ch_data,
  input  logic [11:0]  ch_tone,
  input  logic         ch_first,
  input  logic         ch_last,
  input  logic [5:0]   ch_slot,

  // PRECODER READ PORT
  input  logic         pc_req_valid,
  output logic         pc_req_ready,
  input  logic [10:0]  pc_req_index,
  output logic         pc_rsp_valid,
  output logic [383:0] pc_rsp_data,

  // FRAME STREAMS
  output logic         tx_tvalid,
  output logic         tx_tlast,
  output logic [127:0] tx_tdata,
  input  logic         tx_tready,
  input  logic         rx_tvalid,
  input  logic         rx_tlast,
  input  logic [127:0] rx_tdata,
  output logic         rx_tready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TAP
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,

  // SCAN
  input  logic         scan_en,
  input  logic [111:0] scan_in,
  output logic [111:0] scan_out
);

  // TEST MODES
  // The constraints set case analysis on the outputs of these two synchronizers,
  // which stay out of the scan chains so that shift cannot change the mode.
  logic tap_test_mode;
  logic tap_bist_mode;
  logic test_mode_sync;
  logic bist_mode_sync;

  csx_sync #(.WIDTH(1)) u_sync_test_mode (
    .clk (clk_core),
    .d   (tap_test_mode),
    .q   (test_mode_sync)
  );

  csx_sync #(.WIDTH(1)) u_sync_bist_mode (
    .clk (clk_core),
    .d   (tap_bist_mode),
    .q   (bist_mode_sync)
  );

  // APB CLOCK
  // Scan shift moves the APB flops onto the core tree.
  logic clk_apb_mux;

  csx_clkmux u_apb_clkmux (
    .CLK0 (clk_apb),
    .CLK1 (clk_core),
    .SEL  (test_mode_sync),
    .CLK  (clk_apb_mux)
  );

  // RESETS
  logic       core_reset;
  logic [9:0] func_reset;
  logic       rst_input;
  logic       rst_packer;
  logic       rst_parser;
  logic       rst_directory;
  logic       rst_regs;
  logic       rst_readport;
  logic [3:0] part_rst_n;
  logic [3:0] ready_enable;
  logic       valid_enable;
  logic       core_blocked;
  logic       dir_clear_start;
  logic       apb_reset;

  // Reset regions: north-west (input, parser), north-east (packer), south-west (directory, registers,
  // partitions 0 and 1), south-east (read port, partitions 2 and 3).
  csx_reset #(
    .COPIES       (10),
    .READY_COPIES (4),
    .REGIONS      (4),
    .COPY_REGION  (40'h33_2232_2010)
  ) u_reset (
    .clk_core        (clk_core),
    .clk_apb         (clk_apb_mux),
    .rst_core_n      (rst_core_n),
    .rst_apb_n       (rst_apb_n),
    .test_mode       (test_mode_sync),
    .bist_mode       (bist_mode_sync),
    .core_reset      (core_reset),
    .func_reset      (func_reset),
    .ready_enable    (ready_enable),
    .valid_enable    (valid_enable),
    .core_blocked    (core_blocked),
    .dir_clear_start (dir_clear_start),
    .apb_reset       (apb_reset)
  );

  assign rst_input = func_reset[0];
  assign rst_packer = func_reset[1];
  assign rst_parser = func_reset[2];
  assign rst_directory = func_reset[3];
  assign rst_regs = func_reset[4];
  assign rst_readport = func_reset[5];
  assign part_rst_n = ~func_reset[9:6];

  // TAP
  logic [29:0] tap_bist_status;

  csx_tap u_tap (
    .clk_tck     (clk_tck),
    .rst_tck_n   (rst_tck_n),
    .tms         (jtag_tms),
    .tdi         (jtag_tdi),
    .tdo         (jtag_tdo),
    .bist_status (tap_bist_status),
    .test_mode   (tap_test_mode),
    .bist_mode   (tap_bist_mode)
  );

  // MEMORY BIST
  logic         bist_start;
  logic [3:0]   part_bist_done;
  logic [23:0]  part_bist_fail;
  logic         tx_bist_ce;
  logic         tx_bist_we;
  logic [7:0]   tx_bist_addr;
  logic [127:0] tx_bist_wdata;
  logic [255:0] tx_bist_rdata;
  logic         rx_bist_ce;
  logic         rx_bist_we;
  logic [7:0]   rx_bist_addr;
  logic [127:0] rx_bist_wdata;
  logic [255:0] rx_bist_rdata;
  logic         dir_bist_ce;
  logic         dir_bist_we;
  logic [5:0]   dir_bist_addr;
  logic [27:0]  dir_bist_wdata;
  logic [27:0]  dir_bist_rdata;

  csx_top_bist u_top_bist (
    .clk            (clk_core),
    .rst            (core_reset),
    .bist_mode      (bist_mode_sync),
    .bist_start     (bist_start),
    .part_bist_done (part_bist_done),
    .part_bist_fail (part_bist_fail),
    .tx_bist_ce     (tx_bist_ce),
    .tx_bist_we     (tx_bist_we),
    .tx_bist_addr   (tx_bist_addr),
    .tx_bist_wdata  (tx_bist_wdata),
    .tx_bist_rdata  (tx_bist_rdata),
    .rx_bist_ce     (rx_bist_ce),
    .rx_bist_we     (rx_bist_we),
    .rx_bist_addr   (rx_bist_addr),
    .rx_bist_wdata  (rx_bist_wdata),
    .rx_bist_rdata  (rx_bist_rdata),
    .dir_bist_ce    (dir_bist_ce),
    .dir_bist_we    (dir_bist_we),
    .dir_bist_addr  (dir_bist_addr),
    .dir_bist_wdata (dir_bist_wdata),
    .dir_bist_rdata (dir_bist_rdata),
    .clk_tck        (clk_tck),
    .tap_status     (tap_bist_status)
  );

  // APB AND REGISTERS
  logic        apb_req;
  logic [11:0] apb_req_addr;
  logic        apb_req_write;
  logic [31:0] apb_req_wdata;
  logic        apb_ack;
  logic [31:0] apb_ack_rdata;
  logic        apb_ack_error;

  csx_apb u_apb (
    .clk          (clk_apb_mux),
    .rst          (apb_reset),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req          (apb_req),
    .req_addr     (apb_req_addr),
    .req_write    (apb_req_write),
    .req_wdata    (apb_req_wdata),
    .ack          (apb_ack),
    .ack_rdata    (apb_ack_rdata),
    .ack_error    (apb_ack_error),
    .core_blocked (core_blocked)
  );

  logic        cfg_ng16;
  logic [95:0] cfg_range_first;
  logic [95:0] cfg_range_last;
  logic [7:0]  cfg_range_en;
  logic [95:0] cfg_extra;
  logic [7:0]  cfg_extra_en;
  logic        ev_tx_frame;
  logic        ev_tx_drop_dir;
  logic        ev_rx_frame;
  logic        ev_rx_drop_crc;
  logic        ev_rx_drop_len;
  logic        ev_rx_drop_dir;
  logic        dir_busy;
  logic        dir_req;
  logic        dir_write;
  logic [5:0]  dir_index;
  logic [27:0] dir_wdata;
  logic        dir_ack;
  logic [27:0] dir_rdata;

  csx_regs u_regs (
    .clk             (clk_core),
    .rst             (rst_regs),
    .test_mode       (test_mode_sync),
    .bist_mode       (bist_mode_sync),
    .req             (apb_req),
    .req_addr        (apb_req_addr),
    .req_write       (apb_req_write),
    .req_wdata       (apb_req_wdata),
    .ack             (apb_ack),
    .ack_rdata       (apb_ack_rdata),
    .ack_error       (apb_ack_error),
    .cfg_ng16        (cfg_ng16),
    .cfg_range_first (cfg_range_first),
    .cfg_range_last  (cfg_range_last),
    .cfg_range_en    (cfg_range_en),
    .cfg_extra       (cfg_extra),
    .cfg_extra_en    (cfg_extra_en),
    .ev_tx_frame     (ev_tx_frame),
    .ev_tx_drop_dir  (ev_tx_drop_dir),
    .ev_rx_frame     (ev_rx_frame),
    .ev_rx_drop_crc  (ev_rx_drop_crc),
    .ev_rx_drop_len  (ev_rx_drop_len),
    .ev_rx_drop_dir  (ev_rx_drop_dir),
    .dir_busy        (dir_busy),
    .dir_req         (dir_req),
    .dir_write       (dir_write),
    .dir_index       (dir_index),
    .dir_wdata       (dir_wdata),
    .dir_ack         (dir_ack),
    .dir_rdata       (dir_rdata)
  );

  // PARTITION BUSES
  logic [3:0]   part_cin_valid;
  logic [383:0] part_cin_data;
  logic [3:0]   part_cin_credit;
  logic [3:0]   part_cout_valid;
  logic [383:0] part_cout_data;
  logic [3:0]   part_cout_credit;
  logic [3:0]   part_rin_valid;
  logic [95:0]  part_rin_data;
  logic [8:0]   part_rin_addr;
  logic [3:0]   part_rin_credit;
  logic         rd_valid;
  logic [10:0]  rd_index;
  logic [3:0]   part_wr_urgent;
  logic [383:0] part_rd_data0;
  logic [383:0] part_rd_data1;
  logic [383:0] part_rd_data2;
  logic [383:0] part_rd_data3;

  // INPUT STAGE
  logic        snd_valid;
  logic        snd_ready;
  logic        snd_first;
  logic        snd_last;
  logic [5:0]  snd_slot;
  logic [12:0] snd_count;

  csx_input u_input (
    .clk             (clk_core),
    .rst             (rst_input),
    .func_ready_en   (ready_enable[0]),
    .test_mode       (test_mode_sync),
    .ch_valid        (ch_valid),
    .ch_ready        (ch_ready),
    .ch_data         (ch_data),
    .ch_tone         (ch_tone),
    .ch_first        (ch_first),
    .ch_last         (ch_last),
    .ch_slot         (ch_slot),
    .cfg_ng16        (cfg_ng16),
    .cfg_range_first (cfg_range_first),
    .cfg_range_last  (cfg_range_last),
    .cfg_range_en    (cfg_range_en),
    .cfg_extra       (cfg_extra),
    .cfg_extra_en    (cfg_extra_en),
    .part_cin_valid  (part_cin_valid),
    .part_cin_data   (part_cin_data),
    .part_cin_credit (part_cin_credit),
    .snd_valid       (snd_valid),
    .snd_ready       (snd_ready),
    .snd_first       (snd_first),
    .snd_last        (snd_last),
    .snd_slot        (snd_slot),
    .snd_count       (snd_count)
  );

  // FRAME PACKER
  logic        pack_req;
  logic [5:0]  pack_slot;
  logic        pack_ack;
  logic [27:0] pack_entry;

  csx_packer u_packer (
    .clk              (clk_core),
    .rst              (rst_packer),
    .func_ready_en    (ready_enable[1]),
    .test_mode        (test_mode_sync),
    .snd_valid        (snd_valid),
    .snd_ready        (snd_ready),
    .snd_first        (snd_first),
    .snd_last         (snd_last),
    .snd_slot         (snd_slot),
    .snd_count        (snd_count),
    .part_cout_valid  (part_cout_valid),
    .part_cout_data   (part_cout_data),
    .part_cout_credit (part_cout_credit),
    .lookup_req       (pack_req),
    .lookup_slot      (pack_slot),
    .lookup_ack       (pack_ack),
    .lookup_entry     (pack_entry),
    .tx_tvalid        (tx_tvalid),
    .tx_tready        (tx_tready),
    .tx_tdata         (tx_tdata),
    .tx_tlast         (tx_tlast),
    .ev_tx_frame      (ev_tx_frame),
    .ev_tx_drop_dir   (ev_tx_drop_dir),
    .bist_mode        (bist_mode_sync),
    .bist_ce          (tx_bist_ce),
    .bist_we          (tx_bist_we),
    .bist_addr        (tx_bist_addr),
    .bist_wdata       (tx_bist_wdata),
    .bist_rdata       (tx_bist_rdata)
  );

  // FRAME PARSER
  logic [3:0]  parse_rin_valid;
  logic [95:0] parse_rin_data;
  logic [8:0]  parse_rin_addr;
  logic        parse_req;
  logic [5:0]  parse_slot;
  logic        parse_ack;
  logic [27:0] parse_entry;

  csx_parser u_parser (
    .clk             (clk_core),
    .rst             (rst_parser),
    .func_ready_en   (ready_enable[2]),
    .test_mode       (test_mode_sync),
    .dir_busy        (dir_busy),
    .rx_tvalid       (rx_tvalid),
    .rx_tready       (rx_tready),
    .rx_tdata        (rx_tdata),
    .rx_tlast        (rx_tlast),
    .lookup_req      (parse_req),
    .lookup_slot     (parse_slot),
    .lookup_ack      (parse_ack),
    .lookup_entry    (parse_entry),
    .part_rin_valid  (parse_rin_valid),
    .part_rin_data   (parse_rin_data),
    .part_rin_addr   (parse_rin_addr),
    .part_rin_credit (part_rin_credit),
    .ev_rx_frame     (ev_rx_frame),
    .ev_rx_drop_crc  (ev_rx_drop_crc),
    .ev_rx_drop_len  (ev_rx_drop_len),
    .ev_rx_drop_dir  (ev_rx_drop_dir),
    .bist_mode       (bist_mode_sync),
    .bist_ce         (rx_bist_ce),
    .bist_we         (rx_bist_we),
    .bist_addr       (rx_bist_addr),
    .bist_wdata      (rx_bist_wdata),
    .bist_rdata      (rx_bist_rdata)
  );

  // RECONSTRUCTION BUS STAGE
  // The parser stands in the west cap and its bus reaches the eastmost partition, so one
  // register stage is placed midway. The credits count the extra cycle like any other.
  always_ff @(posedge clk_core) begin
    if (rst_parser)
      part_rin_valid <= '0;
    else
      part_rin_valid <= parse_rin_valid;
    part_rin_data <= parse_rin_data;
    part_rin_addr <= parse_rin_addr;
  end

  // STATION DIRECTORY
  csx_directory u_directory (
    .clk             (clk_core),
    .rst             (rst_directory),
    .test_mode       (test_mode_sync),
    .dir_clear_start (dir_clear_start),
    .dir_busy        (dir_busy),
    .parse_req       (parse_req),
    .parse_slot      (parse_slot),
    .parse_ack       (parse_ack),
    .parse_entry     (parse_entry),
    .pack_req        (pack_req),
    .pack_slot       (pack_slot),
    .pack_ack        (pack_ack),
    .pack_entry      (pack_entry),
    .dir_req         (dir_req),
    .dir_write       (dir_write),
    .dir_index       (dir_index),
    .dir_wdata       (dir_wdata),
    .dir_ack         (dir_ack),
    .dir_rdata       (dir_rdata),
    .bist_mode       (bist_mode_sync),
    .bist_ce         (dir_bist_ce),
    .bist_we         (dir_bist_we),
    .bist_addr6      (dir_bist_addr),
    .bist_wdata28    (dir_bist_wdata),
    .bist_rdata28    (dir_bist_rdata)
  );

  // PARTITIONS
  // Partition 0 is the westmost and partition 3 the eastmost.
  csx_part u_part0 (
    .clk_core    (clk_core),
    .rst_n       (part_rst_n[0]),
    .part_id     (2'd0),
    .test_mode   (test_mode_sync),
    .bist_mode   (bist_mode_sync),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:16]),
    .scan_out    (scan_out[39:16]),
    .cin_valid   (part_cin_valid[0]),
    .cin_data    (part_cin_data),
    .cin_credit  (part_cin_credit[0]),
    .cout_valid  (part_cout_valid[0]),
    .cout_data   (part_cout_data[95:0]),
    .cout_credit (part_cout_credit[0]),
    .rin_valid   (part_rin_valid[0]),
    .rin_data    (part_rin_data),
    .rin_addr    (part_rin_addr),
    .rin_credit  (part_rin_credit[0]),
    .rd_valid    (rd_valid),
    .rd_index    (rd_index),
    .rd_data     (part_rd_data0),
    .wr_urgent   (part_wr_urgent[0]),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[0]),
    .bist_fail   (part_bist_fail[5:0])
  );

  csx_part u_part1 (
    .clk_core    (clk_core),
    .rst_n       (part_rst_n[1]),
    .part_id     (2'd1),
    .test_mode   (test_mode_sync),
    .bist_mode   (bist_mode_sync),
    .scan_en     (scan_en),
    .scan_in     (scan_in[63:40]),
    .scan_out    (scan_out[63:40]),
    .cin_valid   (part_cin_valid[1]),
    .cin_data    (part_cin_data),
    .cin_credit  (part_cin_credit[1]),
    .cout_valid  (part_cout_valid[1]),
    .cout_data   (part_cout_data[191:96]),
    .cout_credit (part_cout_credit[1]),
    .rin_valid   (part_rin_valid[1]),
    .rin_data    (part_rin_data),
    .rin_addr    (part_rin_addr),
    .rin_credit  (part_rin_credit[1]),
    .rd_valid    (rd_valid),
    .rd_index    (rd_index),
    .rd_data     (part_rd_data1),
    .wr_urgent   (part_wr_urgent[1]),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[1]),
    .bist_fail   (part_bist_fail[11:6])
  );

  csx_part u_part2 (
    .clk_core    (clk_core),
    .rst_n       (part_rst_n[2]),
    .part_id     (2'd2),
    .test_mode   (test_mode_sync),
    .bist_mode   (bist_mode_sync),
    .scan_en     (scan_en),
    .scan_in     (scan_in[87:64]),
    .scan_out    (scan_out[87:64]),
    .cin_valid   (part_cin_valid[2]),
    .cin_data    (part_cin_data),
    .cin_credit  (part_cin_credit[2]),
    .cout_valid  (part_cout_valid[2]),
    .cout_data   (part_cout_data[287:192]),
    .cout_credit (part_cout_credit[2]),
    .rin_valid   (part_rin_valid[2]),
    .rin_data    (part_rin_data),
    .rin_addr    (part_rin_addr),
    .rin_credit  (part_rin_credit[2]),
    .rd_valid    (rd_valid),
    .rd_index    (rd_index),
    .rd_data     (part_rd_data2),
    .wr_urgent   (part_wr_urgent[2]),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[2]),
    .bist_fail   (part_bist_fail[17:12])
  );

  csx_part u_part3 (
    .clk_core    (clk_core),
    .rst_n       (part_rst_n[3]),
    .part_id     (2'd3),
    .test_mode   (test_mode_sync),
    .bist_mode   (bist_mode_sync),
    .scan_en     (scan_en),
    .scan_in     (scan_in[111:88]),
    .scan_out    (scan_out[111:88]),
    .cin_valid   (part_cin_valid[3]),
    .cin_data    (part_cin_data),
    .cin_credit  (part_cin_credit[3]),
    .cout_valid  (part_cout_valid[3]),
    .cout_data   (part_cout_data[383:288]),
    .cout_credit (part_cout_credit[3]),
    .rin_valid   (part_rin_valid[3]),
    .rin_data    (part_rin_data),
    .rin_addr    (part_rin_addr),
    .rin_credit  (part_rin_credit[3]),
    .rd_valid    (rd_valid),
    .rd_index    (rd_index),
    .rd_data     (part_rd_data3),
    .wr_urgent   (part_wr_urgent[3]),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[3]),
    .bist_fail   (part_bist_fail[23:18])
  );

  // READ GATHER
  // Each partition ORs its word into one bus that passes from west to east.
  logic [383:0] rd_chain1;
  logic [383:0] rd_chain2;
  logic [383:0] rd_chain3;

  assign rd_chain1 = part_rd_data0 | part_rd_data1;
  assign rd_chain2 = rd_chain1 | part_rd_data2;
  assign rd_chain3 = rd_chain2 | part_rd_data3;

  // READ PORT
  csx_readport u_readport (
    .clk            (clk_core),
    .rst            (rst_readport),
    .ready_enable   (ready_enable[3]),
    .valid_enable   (valid_enable),
    .pc_req_valid   (pc_req_valid),
    .pc_req_ready   (pc_req_ready),
    .pc_req_index   (pc_req_index),
    .pc_rsp_valid   (pc_rsp_valid),
    .pc_rsp_data    (pc_rsp_data),
    .rd_valid       (rd_valid),
    .rd_index       (rd_index),
    .rd_data        (rd_chain3),
    .part_wr_urgent (part_wr_urgent)
  );

  // TOP SCAN CHAINS
  // The top chains are stitched after placement.
  assign scan_out[15:0] = '0;

endmodule
