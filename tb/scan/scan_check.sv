`timescale 1ns/1ps

module scan_check
  import scan_chains_pkg::*;
#(
  parameter int EXTRA = 64      // shift cycles beyond two loads of the longest chain
)
(
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                mismatches
);

  localparam int CYCLES = 2 * LONGEST + EXTRA;
  localparam int SHOWN  = 4;     // mismatches printed per chain
  localparam int SEARCH = 8;     // lengths tried either side when a chain fails

  logic [CYCLES:1] sent [CHAINS];
  logic [CYCLES:1] seen [CHAINS];
  int              errors [CHAINS];
  int              checked [CHAINS];

  // PATTERN
  // A xorshift sequence of its own per chain, so that a swap of two chains shows as well as a wrong length.
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Output bit m is sampled just before rising edge m, so a chain of L flops shows the bit that
  // entered at edge m - L. A chain that ends in a lockup latch, open while the clock is low, still
  // shows that bit just after edge m, and a chain that ends in a flop shows the next one.
  function automatic logic expected(int chain, int cycle);
    return sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain];
  endfunction

  function automatic void compare(int chain, int cycle, string phase, logic value);
    checked[chain]++;
    if (value !== expected(chain, cycle)) begin
      if (errors[chain] < SHOWN) begin
        $display("scan chain %0d cycle %0d clock %s: scan_out %b, expected %b", chain, cycle, phase, value,
                 expected(chain, cycle));
      end
      errors[chain]++;
    end
  endfunction

  // DIAGNOSIS
  // The clock-low samples of a failing chain are tried against nearby lengths and both polarities.
  function automatic void diagnose(int chain);
    bit found;
    found = 1'b0;
    for (int length = CHAIN_LENGTH[chain] - SEARCH; length <= CHAIN_LENGTH[chain] + SEARCH; length++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match;
        if (length < 1) continue;
        match = 1'b1;
        for (int cycle = length + 1; cycle <= CYCLES; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ invert[0])) match = 1'b0;
        end
        if (match) begin
          $display("scan chain %0d: output fits a chain of %0d flops, inverting %0d", chain, length, invert);
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      $display("scan chain %0d: output fits no chain of %0d to %0d flops", chain,
               CHAIN_LENGTH[chain] - SEARCH, CHAIN_LENGTH[chain] + SEARCH);
    end
  endfunction

  // SHIFT
  initial begin
    int failed;
    int compared;

    scan_in    = '0;
    done       = 1'b0;
    mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]   = 32'h9E37_79B9 * (chain + 1);
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    wait (start);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle > CHAIN_LENGTH[chain]) compare(chain, cycle, "low", scan_out[chain]);
        state[chain]       = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain]     = state[chain][0];
      end

      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_LATCHED[chain] && cycle > CHAIN_LENGTH[chain]) begin
          compare(chain, cycle, "high", scan_out[chain]);
        end else if (!CHAIN_LATCHED[chain] && cycle >= CHAIN_LENGTH[chain]) begin
          compare(chain, cycle + 1, "high", scan_out[chain]);
        end
      end
    end

    // SUMMARY
    failed   = 0;
    compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: length %0d inverting %0d end latch %0d, %0d samples compared, %0d mismatches",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERT[chain], CHAIN_LATCHED[chain],
               checked[chain], errors[chain]);
      compared   += checked[chain];
      mismatches += errors[chain];
      if (errors[chain] > 0) begin
        failed++;
        diagnose(chain);
      end
    end
    $display("scan shift: %0d chains, %0d cycles, %0d samples compared, %0d chains failed, %0d mismatches",
             CHAINS, CYCLES, compared, failed, mismatches);
    done = 1'b1;
  end

endmodule
