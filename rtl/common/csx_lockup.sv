// Scan lockup latch, transparent while CLK is low.
module csx_lockup (
  input  logic D,
  input  logic CLK,
  output logic Q
);

  DLLx1_ASAP7_75t_R u_cell (
    .D   (D),
    .CLK (CLK),
    .Q   (Q)
  );

endmodule
