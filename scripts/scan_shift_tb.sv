// Scan shift through every chain, each checked at its own length
`timescale 1ns/1ps
module scan_shift_tb;
  `include "scan_shift_params.svh"

  // Shift clock, 100 MHz, first edge falling
  logic clk = 1'b1;
  always #5 clk = ~clk;

  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  int failed = 0;
  int seed = SEED;

  // Pattern: 1, 0, 0, 1, 1, then random bits
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        case (cycle)
          0, 3, 4: pattern[chain][cycle] = 1'b1;
          1, 2:    pattern[chain][cycle] = 1'b0;
          default: pattern[chain][cycle] = 1'($random(seed));
        endcase
      end
      errors[chain] = 0;
      checked[chain] = 0;
    end
  end

  // At falling edge k, k rising edges have passed, so a bit driven at edge
  // k - LENGTH must be at scan_out now.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTHS[chain*32 +: 32]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTHS[chain*32 +: 32]] ^ INVERT[chain])) begin
            if (errors[chain] < 5) begin
              $display("SCAN_SHIFT chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - LENGTHS[chain*32 +: 32]] ^ INVERT[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_SHIFT chain %0d: length %0d, %0d bits checked after %0d cycles, %0d errors", chain, LENGTHS[chain*32 +: 32],
               checked[chain], LENGTHS[chain*32 +: 32], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN_SHIFT SIMULATION PASS");
      $finish;
    end
    $display("SCAN_SHIFT SIMULATION FAIL: %0d chains", failed);
    $fatal(1);
  end

endmodule
