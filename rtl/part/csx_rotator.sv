// Pipelined CORDIC rotator, one micro-rotation per stage, twenty edges from operand to context.
module csx_rotator (
  input  logic        clk,
  input  logic        in_vec,         // 1: vectoring, 0: rotation
  input  logic        in_zneg,        // rotate by the negated angle
  input  logic [17:0] in_x,
  input  logic [17:0] in_y,
  input  logic [15:0] in_z,
  output logic [17:0] out_x,
  output logic [17:0] out_y           // vectoring: angle in [15:0]
);

  localparam int STEPS = 14;
  localparam logic [15:0] ATAN [STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // OPERAND REGISTERS
  logic               op_vec;
  logic               op_zneg;
  logic signed [17:0] op_x;
  logic signed [17:0] op_y;
  logic        [15:0] op_z;

  always_ff @(posedge clk) begin
    op_vec <= in_vec;
    op_zneg <= in_zneg;
    op_x <= in_x;
    op_y <= in_y;
    op_z <= in_z;
  end

  // PRE-ROTATION
  // Each stage also registers the direction of the next micro-rotation, taken from the sign of
  // its own result, so that the next stage starts its additions straight from a flop.
  logic        [15:0] angle;
  logic               flip;
  logic signed [17:0] start_x;
  logic signed [17:0] start_y;
  logic        [15:0] start_z;
  logic signed [17:0] x [STEPS+1];
  logic signed [17:0] y [STEPS+1];
  logic        [15:0] z [STEPS+1];
  logic               vec [STEPS+1];
  logic               up [STEPS];           // d = +1

  assign angle = op_zneg ? 16'd0 - op_z : op_z;
  assign flip = op_vec ? op_x[17] : angle[15] ^ angle[14];
  assign start_x = flip ? 18'sd0 - op_x : op_x;
  assign start_y = flip ? 18'sd0 - op_y : op_y;
  assign start_z = op_vec ? {flip, 15'd0} : {angle[15] ^ flip, angle[14:0]};

  always_ff @(posedge clk) begin
    x[0] <= start_x;
    y[0] <= start_y;
    z[0] <= start_z;
    vec[0] <= op_vec;
    up[0] <= op_vec ? start_y[17] : ~start_z[15];
  end

  // MICRO-ROTATIONS
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    logic signed [17:0] x_shift;
    logic signed [17:0] y_shift;
    logic signed [17:0] x_next;
    logic signed [17:0] y_next;
    logic        [15:0] z_next;

    assign x_shift = x[i] >>> i;
    assign y_shift = y[i] >>> i;
    assign x_next = x[i] + (y_shift ^ {18{up[i]}}) + {17'd0, up[i]};
    assign y_next = y[i] + (x_shift ^ {18{~up[i]}}) + {17'd0, ~up[i]};
    assign z_next = up[i] ? z[i] - ATAN[i] : z[i] + ATAN[i];

    always_ff @(posedge clk) begin
      x[i+1] <= x_next;
      y[i+1] <= y_next;
      z[i+1] <= z_next;
      vec[i+1] <= vec[i];
    end

    if (i + 1 < STEPS) begin : g_next
      always_ff @(posedge clk) begin
        up[i+1] <= vec[i] ? y_next[17] : ~z_next[15];
      end
    end
  end

  // GAIN CORRECTION
  // The scale 19898 is split as 8 * 2487 + 2, and the result never needs saturation
  // because 19898 / 32768 < 1. In vectoring mode the y lane carries the angle instead.
  logic signed [17:0] last_x;
  logic signed [17:0] last_y;
  logic signed [29:0] scaled_y;
  logic signed [29:0] part_x;
  logic signed [29:0] part_y;
  logic signed [17:0] keep_x;
  logic signed [17:0] keep_y;
  logic               gain_vec;
  logic signed [32:0] sum_x;
  logic signed [32:0] sum_y;
  logic signed [17:0] gain_x;
  logic signed [17:0] gain_y;

  assign last_x = x[STEPS];
  assign last_y = y[STEPS];
  assign scaled_y = last_y * 30'sd2487;

  always_ff @(posedge clk) begin
    part_x <= last_x * 30'sd2487;
    part_y <= vec[STEPS] ? {14'd0, z[STEPS]} : scaled_y;
    keep_x <= last_x;
    keep_y <= last_y;
    gain_vec <= vec[STEPS];
  end

  assign sum_x = (33'(part_x) <<< 3) + (33'(keep_x) <<< 1) + 33'sd16384;
  assign sum_y = (33'(part_y) <<< 3) + (33'(keep_y) <<< 1) + 33'sd16384;

  // Only a zero vector leaves x at 0, and its angle is taken as 0.
  always_ff @(posedge clk) begin
    gain_x <= sum_x[32:15];
    gain_y <= gain_vec ? {2'd0, keep_x == '0 ? 16'd0 : part_y[15:0]} : sum_y[32:15];
  end

  // ALIGNMENT STAGE
  always_ff @(posedge clk) begin
    out_x <= gain_x;
    out_y <= gain_y;
  end

endmodule
