// ===========================================================================
// scan_icg.v : behavioural ASAP7 clock gate for netlist simulation
// ===========================================================================

// Yosys reads no function from the kit's statetable, so every ICG master of
// a netlist is mapped onto this module. The latch is open while CLK is low
// (latch_posedge_precontrol), so GCLK follows CLK once SE or ENA was high in
// the low phase before the edge.
module scan_icg (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
