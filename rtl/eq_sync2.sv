// ===========================================================================
// eq_sync2.sv : two-flop synchronizer for one bit
// ===========================================================================

module eq_sync2 (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic meta;

  always_ff @(posedge clk) begin
    meta     <= async_in;
    sync_out <= meta;
  end

endmodule
