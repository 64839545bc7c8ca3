// ----------------------------------------------------------------------------
// scan_shift_tb.sv   Pattern shift through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 20;
  localparam int  EXTRA_BITS  = 96;
  localparam real HALF_PERIOD = 2.5;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================

  int   length [CHAINS];
  int   errors [CHAINS];
  int   checked [CHAINS];
  logic pattern [CHAINS][$];

  initial begin
    int   longest;
    int   failed;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift: no length given for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Both domains shift on one 200 MHz clock. Each bit enters while the
    // clocks are low and scan_out is read once the following falling edge
    // has passed, so every flip-flop on the way counts one cycle.
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        pattern[chain].push_back(scan_in[chain]);
      end

      #(HALF_PERIOD);
      clk  = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD);
      clk  = 1'b0;
      pclk = 1'b0;

      // SDFH has only QN, so a chain of odd length delivers the pattern
      // inverted.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain] - 1) continue;
        expected = pattern[chain][cycle - length[chain] + 1] ^ length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            $display("scan_shift: chain %0d, cycle %0d: scan_out is %b, %b expected", chain, cycle, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
    end

    // ==========================================================================
    // Verdict
    // ==========================================================================

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flip-flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], checked[chain]);
      failed += (errors[chain] != 0 || checked[chain] < EXTRA_BITS);
    end
    if (failed != 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
