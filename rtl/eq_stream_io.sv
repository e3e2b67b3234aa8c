// ===========================================================================
// eq_stream_io.sv : stream port registers and lane routing
// ===========================================================================

module eq_stream_io
  import eq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_stage1_n,
  input  logic [PARTS/2*SAMPLE_W-1:0]    in_data,
  output logic [PARTS-1:0][SAMPLE_W-1:0] part_sample,
  input  logic [PARTS-1:0][RESULT_W-1:0] part_result,
  output logic [PARTS/2*RESULT_W-1:0]    out_data
);

  logic [PARTS/2*SAMPLE_W-1:0] in_data_q;
  logic                        out_rst_n;

  // Input register (E1)
  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // Lane j feeds partitions 2j and 2j+1
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      part_sample[p] = in_data_q[SAMPLE_W*(p/2) +: SAMPLE_W];
    end
  end

  // Second reset stage of the output registers. It takes the same first
  // stage as core_rst_n at the top, so the output registers are reset at the
  // same edges, from a register that stands beside them rather than across
  // the die.
  always_ff @(posedge clk) begin
    out_rst_n <= rst_stage1_n;
  end

  // Output register (E16)
  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      out_data <= '0;
    end else begin
      for (int j = 0; j < PARTS/2; j++) begin
        out_data[RESULT_W*j +: RESULT_W] <= part_result[2*j] | part_result[2*j+1];
      end
    end
  end

endmodule
