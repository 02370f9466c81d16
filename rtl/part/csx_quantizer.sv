// Angle quantizer: twelve binary angles to the 96-bit codebook word.
module csx_quantizer (
  input  logic [191:0] angles,       // angle a in [16a+15 : 16a]
  input  logic [47:0]  phases,       // last-row phase of column i in [16i+15 : 16i]
  output logic [95:0]  codes
);

  localparam int WIDTH [12] = '{9, 9, 9, 7, 7, 7, 9, 9, 7, 7, 9, 7};
  localparam int BASE [12] = '{0, 9, 18, 27, 34, 41, 48, 57, 66, 73, 80, 89};
  localparam int COLUMN [12] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2};

  for (genvar a = 0; a < 12; a++) begin : g_angle
    logic [15:0] z;

    assign z = angles[16*a +: 16];

    // phi is sent relative to the phase of its column's last-row element
    if (WIDTH[a] == 9) begin : g_phi
      logic [15:0] relative;

      assign relative = z - phases[16*COLUMN[a] +: 16];
      assign codes[BASE[a] +: 9] = relative[15:7];
    end else begin : g_psi
      assign codes[BASE[a] +: 7] = z[15] ? 7'd0 : z[14] ? 7'd127 : z[13:7];
    end
  end

endmodule
