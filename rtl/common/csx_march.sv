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

  localparam int GROUP  = 8;                         // read bits per fold flop pair, port bits per issue pattern flop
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

  logic                 issue_ce;
  logic                 issue_we;
  logic [ADDR_BITS-1:0] issue_addr;
  logic [GROUPS-1:0]    issue_value;  // one copy per group of port bits

  logic [3:0]           read_pipe;    // issue, port, SRAM output, fold stage
  logic [3:0]           expect_pipe;
  logic [3:0]           last_pipe;
  logic [GROUPS-1:0]    ones_d [COUNT];
  logic [GROUPS-1:0]    zeros_d [COUNT];
  logic [GROUPS-1:0]    ones_q [COUNT];
  logic [GROUPS-1:0]    zeros_q [COUNT];

  // OPERATION DECODE
  assign op_read  = running && (element != 3'd0) && !phase;
  assign op_write = running && ((element == 3'd0) || phase);
  assign step     = !two_ops || phase;
  assign at_end   = &count;
  assign last_op  = running && (element == 3'd5) && at_end;

  // Read elements 2 and 4 expect ones, and write elements 1 and 3 write ones.
  assign op_value = phase ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));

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

  // ISSUE REGISTERS
  always_ff @(posedge clk) begin
    if (rst || start) begin
      issue_ce <= 1'b0;
      issue_we <= 1'b0;
    end else begin
      issue_ce <= op_read || op_write;
      issue_we <= op_write;
    end
    issue_addr  <= count ^ {ADDR_BITS{down}};
    issue_value <= {GROUPS{op_value}};
  end

  // SRAM PORT REGISTERS
  // Every port bit is a flop of its own, data bits included, because the port runs to COUNT
  // wrappers far apart and a shared pattern flop would need a buffer tree longer than the cycle.
  // The issue stage in front keeps the decode away from the wide pattern fan-out.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= issue_ce;
      mem_we <= issue_we;
    end
    mem_addr <= issue_addr;
    for (int b = 0; b < WIDTH; b++) begin
      mem_wdata[b] <= issue_value[b / GROUP];
    end
  end

  // COMPARE PIPELINE
  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_pipe <= '0;
      last_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[2:0], op_read};
      last_pipe <= {last_pipe[2:0], last_op};
    end
    expect_pipe <= {expect_pipe[2:0], op_value};
  end

  // The SRAM output is folded into an all-ones and an all-zeros flop per group of bits, so that
  // it meets two gate levels and no expected value before the first flop.
  always_comb begin
    for (int k = 0; k < COUNT; k++) begin
      ones_d[k]  = '1;
      zeros_d[k] = '1;
      for (int b = 0; b < WIDTH; b++) begin
        ones_d[k][b / GROUP]  = ones_d[k][b / GROUP] & mem_rdata[k * WIDTH + b];
        zeros_d[k][b / GROUP] = zeros_d[k][b / GROUP] & !mem_rdata[k * WIDTH + b];
      end
    end
  end

  always_ff @(posedge clk) begin
    ones_q  <= ones_d;
    zeros_q <= zeros_d;
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (rst || start) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (last_pipe[3]) begin
        done <= 1'b1;
      end
      for (int k = 0; k < COUNT; k++) begin
        if (read_pipe[3] && !(expect_pipe[3] ? (&ones_q[k]) : (&zeros_q[k]))) begin
          fail[k] <= 1'b1;
        end
      end
    end
  end

endmodule
