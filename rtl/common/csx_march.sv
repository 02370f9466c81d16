// March C- engine that tests COUNT equal single-port SRAMs in parallel.
module csx_march #(
  parameter int ADDR_BITS = 8,
  parameter int WIDTH     = 128,
  parameter int COUNT     = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  output logic                   mem_ce,
  output logic                   mem_we,
  output logic [ADDR_BITS-1:0]   mem_addr,
  output logic [WIDTH-1:0]       mem_wdata,
  input  logic [COUNT*WIDTH-1:0] mem_rdata,
  output logic                   done,
  output logic [COUNT-1:0]       fail
);

  localparam int GROUP  = 8;                         // read bits folded into one partial compare flop
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic                 running;
  logic [2:0]           element;    // 0 w0, 1 r0 w1, 2 r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  logic                 phase;      // 0 read, 1 write of a read-write element
  logic                 two_ops;
  logic                 down;
  logic [ADDR_BITS-1:0] count;      // the address is count, or its complement in a down element

  logic op_read;
  logic op_write;
  logic op_value;
  logic step;
  logic at_end;
  logic last_op;

  logic                    check_q;
  logic                    expect_q;
  logic                    last_q;
  logic [GROUPS-1:0]       partial_d [COUNT];
  logic [GROUPS-1:0]       partial_q [COUNT];
  logic                    partial_valid_q;
  logic                    finish_q;

  // OPERATION DECODE
  assign op_read  = running && (element != 3'd0) && !phase;
  assign op_write = running && ((element == 3'd0) || phase);
  assign step     = !two_ops || phase;
  assign at_end   = &count;
  assign last_op  = running && (element == 3'd5) && at_end;

  // Read elements 2 and 4 expect ones, and write elements 1 and 3 write ones.
  assign op_value = phase ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));

  assign mem_ce    = op_read || op_write;
  assign mem_we    = op_write;
  assign mem_addr  = count ^ {ADDR_BITS{down}};
  assign mem_wdata = {WIDTH{op_value}};

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst || start) begin
      running <= start && !rst;
      element <= 3'd0;
      phase   <= 1'b0;
      two_ops <= 1'b0;
      down    <= 1'b0;
      count   <= '0;
    end else if (running) begin
      if (two_ops) begin
        phase <= !phase;
      end
      if (step) begin
        count <= count + 1'b1;
        if (at_end) begin
          element <= element + 3'd1;
          two_ops <= (element <= 3'd3);
          down    <= (element == 3'd2) || (element == 3'd3);
          if (element == 3'd5) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // COMPARE PIPELINE
  always_ff @(posedge clk) begin
    if (rst || start) begin
      check_q         <= 1'b0;
      last_q          <= 1'b0;
      partial_valid_q <= 1'b0;
      finish_q        <= 1'b0;
    end else begin
      check_q         <= op_read;
      last_q          <= last_op;
      partial_valid_q <= check_q;
      finish_q        <= last_q;
    end
    expect_q <= op_value;
  end

  // The SRAM output is folded into a few flops per macro first, so that its clock-to-output delay meets only XORs and one small OR.
  always_comb begin
    for (int k = 0; k < COUNT; k++) begin
      partial_d[k] = '0;
      for (int b = 0; b < WIDTH; b++) begin
        partial_d[k][b / GROUP] = partial_d[k][b / GROUP] | (mem_rdata[k * WIDTH + b] ^ expect_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial_d;
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (rst || start) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (finish_q) begin
        done <= 1'b1;
      end
      for (int k = 0; k < COUNT; k++) begin
        if (partial_valid_q && (|partial_q[k])) begin
          fail[k] <= 1'b1;
        end
      end
    end
  end

endmodule
