// ===========================================================================
// eq_hist_ram.sv : sample history memory, 32 x 138
// ===========================================================================

module eq_hist_ram (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [4:0]   rd_addr,
  output logic [137:0] rd_data,
  input  logic         wr_en,
  input  logic [4:0]   wr_addr,
  input  logic [137:0] wr_data
);

  for (genvar bank = 0; bank < 3; bank++) begin : gen_bank
    fakeregfile_32x46 u_macro (
      .rdata_out (rd_data[46*bank +: 46]),
      .wdata_in  (wr_data[46*bank +: 46]),
      .raddr_in  (rd_addr),
      .waddr_in  (wr_addr),
      .wmask_in  ({46{1'b1}}),
      .wen_in    (wr_en),
      .ren_in    (rd_en),
      .wclk      (clk),
      .rclk      (clk)
    );
  end

endmodule
