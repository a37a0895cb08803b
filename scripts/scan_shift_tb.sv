// ===========================================================================
// scan_shift_tb.sv       shift a pattern through every scan chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam int HALF_PERIOD  = 5;
  localparam int PATTERN      = 64;
  localparam int ERROR_PRINTS = 4;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  always #HALF_PERIOD clock = ~clock;

  // ---- pattern --------------------------------------------------------------
  // A walking one, a walking zero, 0101 and 0011, started at another offset
  // on each chain, so that a chain joined to its neighbour shows.
  function automatic logic pattern_bit(int chain, int position);
    int i;
    i = (position + 5 * chain) % PATTERN;
    if (i < 8)
      return i == 0;
    if (i < 16)
      return i != 8;
    if (i < 48)
      return i % 2;
    return (i / 2) % 2;
  endfunction

  // Every SDFH drives only QN, so a chain of odd length inverts
  function automatic logic expected_bit(int chain, int cycle);
    int position;
    logic value;
    position = cycle - (LENGTH[chain] - 1);
    value = (position >= 0 && position < PATTERN) ? pattern_bit(chain, position) : 1'b0;
    return value ^ LENGTH[chain][0];
  endfunction

  function automatic int first_one(int chain);
    for (int position = 0; position < PATTERN; position++)
      if (pattern_bit(chain, position))
        return position;
    return 0;
  endfunction

  // ---- shift ----------------------------------------------------------------
  int   errors [CHAINS];
  int   arrival [CHAINS];
  logic seen [CHAINS];
  int failed_chains;

  initial begin
    // flush every chain with zeros
    repeat (LONGEST + 2) @(posedge clock);

    // pattern, then zeros until its last bit has left the longest chain
    for (int c = 0; c < CHAINS; c++) begin
      errors[c]  = 0;
      arrival[c] = 0;
      seen[c]    = 1'b0;
    end
    for (int cycle = 0; cycle < LONGEST + PATTERN + 1; cycle++) begin
      @(negedge clock);
      if (cycle > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (!seen[c] && scan_out[c] !== LENGTH[c][0]) begin
            seen[c]    = 1'b1;
            arrival[c] = cycle - first_one(c);
          end
          if (scan_out[c] !== expected_bit(c, cycle - 1)) begin
            errors[c]++;
            if (errors[c] <= ERROR_PRINTS)
              $display("chain %0d cycle %0d: scan_out %b, wanted %b", c, cycle - 1, scan_out[c], expected_bit(c, cycle - 1));
          end
        end
      end
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = cycle < PATTERN ? pattern_bit(c, cycle) : 1'b0;
    end

    // ---- verdict ------------------------------------------------------------
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0) begin
        failed_chains++;
        if (seen[c])
          $display("chain %0d: %0d flops, %0d wrong bits, first change after %0d cycles", c, LENGTH[c], errors[c], arrival[c]);
        else
          $display("chain %0d: %0d flops, %0d wrong bits, scan_out never changed", c, LENGTH[c], errors[c]);
      end
    end
    $display("chains shifted   %0d, longest %0d flops", CHAINS, LONGEST);
    if (failed_chains != 0) begin
      $display("FAIL: %0d of %0d chains of %s shift wrongly", failed_chains, CHAINS, LEVEL);
      $fatal(1);
    end
    $display("PASS: %0d chains of %s shift the pattern in their length", CHAINS, LEVEL);
    $finish;
  end

endmodule
