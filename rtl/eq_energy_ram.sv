// ===========================================================================
// eq_energy_ram.sv : energy and centroid memory, 128 x 64
// ===========================================================================

module eq_energy_ram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rd_data),
    .wdata_in  (wr_data),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wmask_in  (wr_mask),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
