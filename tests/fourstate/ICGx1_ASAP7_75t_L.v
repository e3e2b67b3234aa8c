// ===========================================================================
// ICGx1_ASAP7_75t_L.v : four-state model of the ASAP7 clock gate
// ===========================================================================

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // Latch open while CLK is low, as the kit's latch_posedge_precontrol cell.
  // It starts at X, so GCLK is X until the enable is known at a low phase.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
