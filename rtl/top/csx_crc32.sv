// Reflected CRC-32 (zlib) advanced over one 128-bit beat, byte 0 first.
module csx_crc32 (
  input  logic [31:0]  crc_in,
  input  logic [127:0] data,
  output logic [31:0]  crc_out
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // TAP MASKS
  // Each output bit is the parity of a fixed subset of {data, crc_in}. The masks come from running the
  // bit-serial register symbolically, which leaves synthesis a flat XOR per bit to balance.
  typedef logic [31:0][159:0] mask_t;

  function automatic mask_t tap_masks();
    logic [31:0][159:0] state;
    logic [31:0][159:0] shifted;
    logic [159:0]       feedback;
    for (int k = 0; k < 32; k++) begin
      state[k] = '0;
      state[k][k] = 1'b1;
    end
    for (int i = 0; i < 128; i++) begin
      feedback = state[0];
      feedback[32 + i] = ~feedback[32 + i];
      for (int k = 0; k < 32; k++) begin
        shifted[k] = (k < 31) ? state[k + 1] : '0;
        if (POLY[k])
          shifted[k] = shifted[k] ^ feedback;
      end
      state = shifted;
    end
    return state;
  endfunction

  localparam mask_t MASKS = tap_masks();

  // PARITY PER BIT
  logic [159:0] taps;

  assign taps = {data, crc_in};

  for (genvar k = 0; k < 32; k++) begin : g_bit
    assign crc_out[k] = ^(taps & MASKS[k]);
  end

endmodule
