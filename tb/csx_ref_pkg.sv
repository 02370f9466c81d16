package csx_ref_pkg;

  typedef logic [383:0] matrix_t;
  typedef logic [95:0] angles_t;
  typedef logic signed [17:0] value_t;

  localparam int ANGLE_LSB [12] = '{0, 9, 18, 27, 34, 41, 48, 57, 66, 73, 80, 89};
  localparam int ANGLE_BITS [12] = '{9, 9, 9, 7, 7, 7, 9, 9, 7, 7, 9, 7};
  localparam int ATAN_TABLE [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  // phi_{k+1,i+1} and psi_{l+1,i+1} as angle indices
  function automatic int phi_index(int k, int i);
    if (i == 0) return k;
    if (i == 1) return (k == 1) ? 6 : 7;
    return 10;
  endfunction

  function automatic int psi_index(int l, int i);
    if (i == 0) return l + 2;
    if (i == 1) return (l == 2) ? 8 : 9;
    return 11;
  endfunction

  function automatic value_t wrap18(longint v);
    logic [17:0] bits;
    bits = v[17:0];
    return value_t'(bits);
  endfunction

  function automatic value_t sat18(longint v);
    if (v > 131071) return 18'sd131071;
    if (v < -131072) return -18'sd131072;
    return wrap18(v);
  endfunction

  function automatic value_t gain(value_t v);
    longint product;
    product = longint'(v) * 19898 + 16384;
    return sat18(product >>> 15);
  endfunction

  // CORDIC, vectoring (vectoring = 1) or rotation
  function automatic void cordic(input bit vectoring, input value_t x_in, input value_t y_in,
                                 input logic [15:0] z_in, output value_t x_out,
                                 output value_t y_out, output logic [15:0] z_out);
    /*verilator no_inline_task*/
    value_t x;
    value_t y;
    logic [15:0] z;
    value_t x_shift;
    value_t y_shift;
    bit up;

    x = x_in;
    y = y_in;
    z = vectoring ? 16'd0 : z_in;

    if (vectoring) begin
      if (x < 0) begin
        x = wrap18(-longint'(x));
        y = wrap18(-longint'(y));
        z = z + 16'd32768;
      end
    end else begin
      if ($signed(z) >= 16384 || $signed(z) < -16384) begin
        x = wrap18(-longint'(x));
        y = wrap18(-longint'(y));
        z = z - 16'd32768;
      end
    end

    for (int i = 0; i < 14; i++) begin
      up = vectoring ? (y < 0) : ($signed(z) >= 0);
      x_shift = x >>> i;
      y_shift = y >>> i;
      if (up) begin
        x = wrap18(longint'(x) - longint'(y_shift));
        y = wrap18(longint'(y) + longint'(x_shift));
        z = z - 16'(ATAN_TABLE[i]);
      end else begin
        x = wrap18(longint'(x) + longint'(y_shift));
        y = wrap18(longint'(y) - longint'(x_shift));
        z = z + 16'(ATAN_TABLE[i]);
      end
    end

    // a zero vector, the only one that leaves x at 0, has angle 0
    if (vectoring && x == 0) z = '0;

    x_out = gain(x);
    y_out = gain(y);
    z_out = z;
  endfunction

  // Context register helpers
  function automatic int re_of(int r, int c);
    return 2 * (4 * r + c);
  endfunction

  function automatic int im_of(int r, int c);
    return 2 * (4 * r + c) + 1;
  endfunction

  function automatic void vec_op(ref value_t regs [32], ref logic [15:0] angles [16], input int src_x,
                                 input int src_y, input int dst_z);
    /*verilator no_inline_task*/
    value_t magnitude;
    value_t unused;
    logic [15:0] angle;
    cordic(1'b1, regs[src_x], regs[src_y], 16'd0, magnitude, unused, angle);
    if (dst_z < 12 && ANGLE_BITS[dst_z] == 7) begin
      if (angle[15]) angle = '0;
      else if (angle[14]) angle = 16'h3fff;
    end
    regs[src_x] = magnitude;
    regs[src_y] = '0;
    angles[dst_z] = angle;
  endfunction

  function automatic void rot_op(ref value_t regs [32], input int src_x, input int src_y,
                                 input logic [15:0] angle);
    /*verilator no_inline_task*/
    value_t x;
    value_t y;
    logic [15:0] unused;
    cordic(1'b0, regs[src_x], regs[src_y], angle, x, y, unused);
    regs[src_x] = x;
    regs[src_y] = y;
  endfunction

  function automatic logic [15:0] negate(logic [15:0] angle);
    return 16'(17'h10000 - angle);
  endfunction

  // a phi is sent relative to the last-row phase of its column
  function automatic logic [8:0] quantize(int a, logic [15:0] angle, logic [15:0] column_phase);
    /*verilator no_inline_task*/
    logic signed [15:0] signed_angle;
    logic [15:0] relative;
    relative = angle - column_phase;
    if (ANGLE_BITS[a] == 9) return relative[15:7];
    signed_angle = $signed(angle);
    if (signed_angle < 0) return 9'd0;
    if (signed_angle >= 16384) return 9'd127;
    return 9'(signed_angle >>> 7);
  endfunction

  function automatic logic [15:0] dequantize(int a, angles_t word);
    /*verilator no_inline_task*/
    logic [8:0] code;
    code = '0;
    for (int b = 0; b < ANGLE_BITS[a]; b++) code[b] = word[ANGLE_LSB[a] + b];
    return 16'(code) * 16'd128 + 16'd64;
  endfunction

  function automatic logic [11:0] element(matrix_t word, int index, bit imaginary);
    return word[24 * index + (imaginary ? 12 : 0) +: 12];
  endfunction

  // COMPRESSION
  function automatic angles_t compress(matrix_t v);
    /*verilator no_inline_task*/
    value_t regs [32];
    logic [15:0] angles [16];
    angles_t word;
    int zi;

    for (int e = 0; e < 16; e++) begin
      regs[2 * e] = value_t'($signed(element(v, e, 1'b0))) <<< 5;
      regs[2 * e + 1] = value_t'($signed(element(v, e, 1'b1))) <<< 5;
    end
    for (int a = 0; a < 16; a++) angles[a] = '0;

    // column 3 follows from the others, so it is never touched
    for (int i = 0; i < 3; i++) begin
      vec_op(regs, angles, re_of(3, i), im_of(3, i), 12 + i);
      for (int c = i + 1; c < 3; c++) rot_op(regs, re_of(3, c), im_of(3, c), negate(angles[12 + i]));
      for (int k = i; k < 3; k++) begin
        zi = phi_index(k, i);
        vec_op(regs, angles, re_of(k, i), im_of(k, i), zi);
        for (int c = i + 1; c < 3; c++) rot_op(regs, re_of(k, c), im_of(k, c), negate(angles[zi]));
      end
      for (int l = i + 1; l < 4; l++) begin
        zi = psi_index(l, i);
        vec_op(regs, angles, re_of(i, i), re_of(l, i), zi);
        for (int c = i + 1; c < 3; c++) begin
          rot_op(regs, re_of(i, c), re_of(l, c), negate(angles[zi]));
          rot_op(regs, im_of(i, c), im_of(l, c), negate(angles[zi]));
        end
      end
    end

    word = '0;
    for (int a = 0; a < 12; a++) begin
      logic [8:0] code;
      code = quantize(a, angles[a], angles[12 + (a < 6 ? 0 : a < 10 ? 1 : 2)]);
      for (int b = 0; b < ANGLE_BITS[a]; b++) word[ANGLE_LSB[a] + b] = code[b];
    end
    return word;
  endfunction

  // RECONSTRUCTION
  function automatic void givens(ref value_t regs [32], input int i, input int l, input logic [15:0] angle);
    /*verilator no_inline_task*/
    for (int c = 0; c < 4; c++) begin
      rot_op(regs, re_of(i, c), re_of(l, c), angle);
      rot_op(regs, im_of(i, c), im_of(l, c), angle);
    end
  endfunction

  function automatic void phase(ref value_t regs [32], input int k, input logic [15:0] angle);
    /*verilator no_inline_task*/
    for (int c = 0; c < 4; c++) rot_op(regs, re_of(k, c), im_of(k, c), angle);
  endfunction

  function automatic logic [11:0] round12(value_t v);
    longint rounded;
    rounded = (longint'(v) + 16) >>> 5;
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return rounded[11:0];
  endfunction

  function automatic matrix_t reconstruct(angles_t word);
    /*verilator no_inline_task*/
    value_t regs [32];
    logic [15:0] z [12];
    matrix_t v;

    for (int a = 0; a < 12; a++) z[a] = dequantize(a, word);
    for (int n = 0; n < 32; n++) regs[n] = '0;
    for (int d = 0; d < 4; d++) regs[re_of(d, d)] = 18'sd32768;

    givens(regs, 2, 3, z[11]);
    phase(regs, 2, z[10]);
    givens(regs, 1, 3, z[9]);
    givens(regs, 1, 2, z[8]);
    phase(regs, 1, z[6]);
    phase(regs, 2, z[7]);
    givens(regs, 0, 3, z[5]);
    givens(regs, 0, 2, z[4]);
    givens(regs, 0, 1, z[3]);
    phase(regs, 0, z[0]);
    phase(regs, 1, z[1]);
    phase(regs, 2, z[2]);

    v = '0;
    for (int e = 0; e < 16; e++) begin
      v[24 * e +: 12] = round12(regs[2 * e]);
      v[24 * e + 12 +: 12] = round12(regs[2 * e + 1]);
    end
    return v;
  endfunction

  // CRC-32 (zlib)
  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [127:0] beat);
    /*verilator no_inline_task*/
    logic [31:0] state;
    state = crc;
    for (int j = 0; j < 16; j++) begin
      state = state ^ {24'd0, beat[8 * j +: 8]};
      for (int b = 0; b < 8; b++) state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
    end
    return state;
  endfunction

  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

endpackage
