// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  reg               clock = 1'b0;
  reg               scan_enable = 1'b0;
  reg  [CHAINS-1:0] chain_in = '0;
  wire [CHAINS-1:0] chain_out;

  bit               pattern [CYCLES][CHAINS];
  int               mismatches [CHAINS];
  int               early [CHAINS];
  int               first_bad [CHAINS];
  int               checks = 0;
  int               failed = 0;

  scan_dut dut (
    .clock       (clock),
    .scan_enable (scan_enable),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  // Compare one chain output before the next edge
  function automatic void compare(int chain, int cycle);
    logic expected;
    logic seen;
    seen = chain_out[chain];
    if (cycle < LENGTH[chain]) begin
      if (seen !== 1'bx) begin
        if (early[chain] == 0)
          $display("ERROR: %s shows %b after %0d edges, before its %0d flops are full",
                   NAME[chain], seen, cycle, LENGTH[chain]);
        early[chain]++;
      end
    end else begin
      expected = pattern[cycle - LENGTH[chain]][chain] ^ INVERTED[chain];
      checks++;
      if (seen !== expected) begin
        if (mismatches[chain] == 0) begin
          first_bad[chain] = cycle;
          $display("ERROR: %s shows %b after %0d edges, expected %b", NAME[chain], seen, cycle, expected);
        end
        mismatches[chain]++;
      end
    end
  endfunction

  initial begin
    // Draw the pattern
    for (int cycle = 0; cycle < CYCLES; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[cycle][chain] = $urandom_range(1, 0);
    $display("scan: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, CYCLES, PERIOD_NS);

    // Hold shift mode and feed every chain at once
    scan_enable = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++)
      chain_in[chain] = pattern[0][chain];
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++)
        compare(chain, cycle);
      for (int chain = 0; chain < CHAINS; chain++)
        chain_in[chain] = pattern[cycle][chain];
      if (cycle % 200 == 0)
        $display("scan: %0d cycles shifted", cycle);
    end

    // Sum up each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || early[chain] != 0) begin
        failed++;
        $display("scan: %s (%0d flops) FAILED, %0d mismatches from edge %0d, %0d known outputs before full",
                 NAME[chain], LENGTH[chain], mismatches[chain], first_bad[chain], early[chain]);
      end
    end
    $display("scan: %0d chains, %0d checks, %0d chains failed", CHAINS, checks, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d scan chains failed", failed);
    end
    $finish;
  end

endmodule
