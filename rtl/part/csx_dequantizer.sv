// Angle dequantizer: the 96-bit codebook word to twelve binary angles at code centres.
module csx_dequantizer (
  input  logic [95:0]  codes,
  output logic [191:0] angles        // angle a in [16a+15 : 16a]
);

  localparam int WIDTH [12] = '{9, 9, 9, 7, 7, 7, 9, 9, 7, 7, 9, 7};
  localparam int BASE [12] = '{0, 9, 18, 27, 34, 41, 48, 57, 66, 73, 80, 89};

  for (genvar a = 0; a < 12; a++) begin : g_angle
    if (WIDTH[a] == 9) begin : g_phi
      assign angles[16*a +: 16] = {codes[BASE[a] +: 9], 7'd64};
    end else begin : g_psi
      assign angles[16*a +: 16] = {2'd0, codes[BASE[a] +: 7], 7'd64};
    end
  end

endmodule
