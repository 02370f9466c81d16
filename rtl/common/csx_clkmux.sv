// Static two-input clock select built from kit cells.
module csx_clkmux (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL,
  output logic CLK
);

  logic sel_n;

  // The kit has no two-input mux, so the select is decoded by an inverter and an AND-OR cell.
  INVx2_ASAP7_75t_R u_sel_inv (
    .A (SEL),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (CLK1),
    .A2 (SEL),
    .B1 (CLK0),
    .B2 (sel_n),
    .Y  (CLK)
  );

endmodule
