// Fault model of the 256x128 SRAM macro: one cell of one chosen instance is stuck.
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

  // FAULT SELECTION
  // The instance is named by +stuck_sram=PATH, matched against the end of its own
  // path with the escapes of a flat netlist taken out, so one file serves the RTL
  // and the netlist.
  string  target;
  string  path;
  string  raw_path;
  bit     stuck = 1'b0;
  int     stuck_address = 90;
  int     stuck_bit = 77;
  int     stuck_value = 1;

  initial begin
    raw_path = $sformatf("%m");
    path = "";
    for (int c = 0; c < raw_path.len(); c++)
      if (raw_path[c] != "\\" && raw_path[c] != " ") path = {path, raw_path.substr(c, c)};
    if ($value$plusargs("stuck_sram=%s", target) && path.len() >= target.len()
        && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
      stuck = 1'b1;
      void'($value$plusargs("stuck_address=%d", stuck_address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      $display("fault model: %s word %0d bit %0d stuck at %0d", path, stuck_address, stuck_bit, stuck_value);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (stuck && addr_in == 8'(stuck_address)) mem[addr_in][stuck_bit] <= stuck_value[0];
      end
    end
  end

endmodule
