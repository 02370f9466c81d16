// Simulation model of the 256x128 SRAM macro: read-before-write, output held while disabled.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  string      path;

  initial path = $sformatf("%m");

  // A stuck cell shows in the read data alone, so the array keeps what was written.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (fakeram_fault_pkg::selects(path, addr_in)) begin
        rd_out[fakeram_fault_pkg::position] <= fakeram_fault_pkg::value;
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
