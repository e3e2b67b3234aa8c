// ===========================================================================
// eq_tap_ram.sv : tap bank, 128 x 128 single port
// ===========================================================================

module eq_tap_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    fakeram7_128x64 u_macro (
      .rd_out  (rd_data[64*bank +: 64]),
      .wd_in   (wr_data[64*bank +: 64]),
      .addr_in (addr),
      .we_in   (write),
      .ce_in   (enable),
      .clk     (clk)
    );
  end

endmodule
