// ===========================================================================
// eq_reg_field.sv : APB register field with a clock gate for each byte lane
// ===========================================================================

// Each byte lane of the field has its own clock gate, opened by a write that
// strobes the lane or by the data reset. A lane therefore loads the APB write
// data directly and keeps its value by not being clocked, so no flop of the
// field feeds back to its own input. The only short paths into the field
// start at the APB ports and at a few control flops that all lanes share.

module eq_reg_field #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] MASK  = '1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [3:0]       strb,
  input  logic [31:0]      wdata,
  output logic [WIDTH-1:0] value
);

  localparam int LANES = (WIDTH + 7) / 8;

  for (genvar b = 0; b < LANES; b++) begin : gen_lane
    localparam int LO = 8 * b;
    localparam int HI = (WIDTH < LO + 8) ? WIDTH - 1 : LO + 7;

    logic             lane_clk;
    logic [HI-LO:0]   lane_q;

    eq_clkgate u_gate (
      .clk       (clk),
      .enable    ((write && strb[b]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        lane_q <= '0;
      end else begin
        lane_q <= wdata[HI:LO] & MASK[HI:LO];
      end
    end

    assign value[HI:LO] = lane_q;
  end

endmodule
