// ----------------------------------------------------------------------------
// scan_capture_tb.sv   Capture below the closed idle gate
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int  CHAINS      = 20;
  localparam int  SHOWN       = 5;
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

  // Idle gate control registers and clock pins below the gate, found in the
  // netlist by the check's script
  `include "scan_capture_pins.svh"

  // ==========================================================================
  // Load
  // ==========================================================================

  initial begin
    int               load_cycles;
    logic [PINS-1:0]  low_before;
    logic [PINS-1:0]  high_during;
    logic [PINS-1:0]  low_after;
    logic [FLOPS-1:0] d_before;
    logic [FLOPS-1:0] d_after;
    int               pulsed [2];
    int               missed [2];
    int               shown;
    int               unknown;
    int               took;
    int               moved;

    if (!$value$plusargs("load_cycles=%d", load_cycles) || load_cycles < 1) begin
      $fatal(1, "scan_capture: no load_cycles given");
    end

    // Every chain shifts a random pattern, with the bits that clear idle_enable
    // and idle_hold placed to land in their flip-flops on the last cycle.
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      for (int target = 0; target < TARGETS; target++) begin
        if (cycle == load_cycles - 1 - TARGET_AHEAD[target]) begin
          scan_in[TARGET_CHAIN[target]] = TARGET_BIT[target];
        end
      end

      #(HALF_PERIOD);
      clk  = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD);
      clk  = 1'b0;
      pclk = 1'b0;
    end

    #(HALF_PERIOD);
    for (int target = 0; target < TARGETS; target++) begin
      if (target_qn[target] !== TARGET_QN[target]) begin
        $display("scan_capture: could not load %s, QN is %b, %b expected", TARGET_NAME[target], target_qn[target], TARGET_QN[target]);
        $finish;
      end
    end
    if (gate_enable !== 1'b0) begin
      $display("scan_capture: could not load, ENA of the idle gate is %b", gate_enable);
      $finish;
    end
    $display("scan_capture: loaded, ENA of the idle gate is 0 and idle_hold is 0");

    // ==========================================================================
    // Capture
    // ==========================================================================

    // Two pulses with scan_en low, the second launched from the first
    scan_en = 1'b0;
    #(HALF_PERIOD);

    for (int pulse = 0; pulse < 2; pulse++) begin
      low_before = clock_pin;
      d_before   = flop_d;
      clk = 1'b1;
      #(HALF_PERIOD);
      high_during = clock_pin;
      d_after     = flop_d;
      clk = 1'b0;
      #(HALF_PERIOD);
      low_after = clock_pin;

      pulsed[pulse] = 0;
      shown = 0;
      for (int pin = 0; pin < PINS; pin++) begin
        if (low_before[pin] === PIN_INVERTED[pin] && high_during[pin] === !PIN_INVERTED[pin] && low_after[pin] === PIN_INVERTED[pin]) begin
          pulsed[pulse]++;
        end else if (shown < SHOWN) begin
          $display("scan_capture: pulse %0d, no pulse at %s/%s (%b, %b, %b)", pulse + 1, CELL_NAME[pin],
                   (pin >= FLOPS && pin < FLOPS + MEMORIES) ? "clk" : "CLK",
                   low_before[pin], high_during[pin], low_after[pin]);
          shown++;
        end
      end
      $display("scan_capture: pulse %0d, %0d of %0d clock pins below the idle gate pulsed (%0d flip-flops, %0d SRAMs, %0d unit gates)",
               pulse + 1, pulsed[pulse], PINS, FLOPS, MEMORIES, UNIT_GATES);

      // A flip-flop whose D changes in the edge's own time step may take
      // either value in a zero-delay run, so it is counted apart and not
      // judged. D from an SRAM that was never written is unknown.
      unknown = 0;
      took = 0;
      moved = 0;
      missed[pulse] = 0;
      shown = 0;
      for (int flop = 0; flop < FLOPS; flop++) begin
        if ($isunknown(d_before[flop])) begin
          unknown++;
        end else if (flop_qn[flop] === !d_before[flop]) begin
          took++;
        end else if (d_after[flop] !== d_before[flop]) begin
          moved++;
        end else begin
          missed[pulse]++;
          if (shown < SHOWN) begin
            $display("scan_capture: pulse %0d, %s has QN %b after D %b", pulse + 1, CELL_NAME[flop], flop_qn[flop], d_before[flop]);
            shown++;
          end
        end
      end
      $display("scan_capture: pulse %0d, %0d of %0d flip-flops took their D (%0d with D unknown, %0d with D changed at the edge)",
               pulse + 1, took, took + missed[pulse], unknown, moved);
    end

    // ==========================================================================
    // Verdict
    // ==========================================================================

    if (pulsed[0] != PINS || pulsed[1] != PINS || missed[0] != 0 || missed[1] != 0) begin
      $error("scan_capture: FAIL, %0d and %0d of %0d clock pins pulsed, %0d and %0d flip-flops missed their D",
             pulsed[0], pulsed[1], PINS, missed[0], missed[1]);
    end else begin
      $display("scan_capture: PASS, two pulses at all %0d clock pins below the idle gate", PINS);
    end
    $finish;
  end

endmodule
