// ===========================================================================
// fakeram7_128x64.v : simulation model of the 128x64 single-port RAM
// ===========================================================================

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [63:0] wd_in,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire        ce_in,
  input  wire        clk
);

  reg [63:0] mem [0:127];

  // One access per edge, read data holds through a write
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
