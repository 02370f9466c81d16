// Integrated clock gate of the kit.
module csx_icg (
  input  logic CLK,
  input  logic EN,
  input  logic TE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (CLK),
    .ENA  (EN),
    .SE   (TE),
    .GCLK (GCLK)
  );

endmodule
