// ===========================================================================
// scan_tb.sv : scan shift testbench for either level
// ===========================================================================

`timescale 1ns / 1ps

module scan_tb;

  // =========================================================================
  // Level settings
  // =========================================================================

  // Chains and Cycles, written for the level under test
  `include "scan_params.svh"

  localparam real PERIOD_NS = 5.0;
  localparam real SAMPLE_NS = 2.0;

  // =========================================================================
  // Design under test
  // =========================================================================

  // Every clock port takes shift_clock, the controls are held in shift and
  // the resets inactive, and every other input is tied low.
  logic              shift_clock = 1'b0;
  logic [Chains-1:0] chain_in    = '0;
  wire  [Chains-1:0] chain_out;

  `include "scan_dut.svh"

  // =========================================================================
  // Shift
  // =========================================================================

  // A chain input changes in the low phase and each chain output is printed
  // just before the rising edge, one line per cycle.
  logic [Chains-1:0] stimulus [Cycles];
  string             stimulus_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file))
      $fatal(1, "scan_tb: no +stimulus= file");
    $readmemb(stimulus_file, stimulus);

    for (int cycle = 0; cycle < Cycles; cycle++) begin
      chain_in = stimulus[cycle];
      #(SAMPLE_NS);
      $display("cycle %0d %b", cycle, chain_out);
      #(PERIOD_NS / 2 - SAMPLE_NS);
      shift_clock = 1'b1;
      #(PERIOD_NS / 2);
      shift_clock = 1'b0;
    end

    $display("scan_tb done after %0d cycles", Cycles);
    $finish;
  end

endmodule
