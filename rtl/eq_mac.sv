// ===========================================================================
// eq_mac.sv : lane multipliers, adder tree, rounding, saturation
// ===========================================================================

module eq_mac
  import eq_pkg::*;
#(
  parameter int LANES = MAC_LANES
) (
  input  logic                           clk,
  input  logic                           clk_pipe,
  input  logic                           rst_n,
  input  logic [LANES-1:0][TAP_W-1:0]    taps,
  input  logic [LANES-1:0][SAMPLE_W-1:0] samples,
  input  logic                           result_valid,
  output logic                           out_valid,
  output logic [RESULT_W-1:0]            out_sample
);

  // ===========================================================================
  // Sizes
  // ===========================================================================

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int levels_for(int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int width_of(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value)
      bits = bits + 1;
    return bits;
  endfunction

  localparam int PRODUCT_W   = TAP_W + SAMPLE_W;
  localparam int ACC_W       = PRODUCT_W + width_of(2 * LANES);
  localparam int LOW_W       = ACC_W / 2;
  localparam int HIGH_W      = ACC_W - LOW_W;
  localparam int OUT_SHIFT   = 9;
  localparam int SUM_W       = ACC_W - OUT_SHIFT;
  localparam int LANE_ROWS   = SAMPLE_W;
  localparam int LANE_LEVELS = levels_for(LANE_ROWS);
  localparam int TREE_ROWS   = 2 * LANES + 1;
  localparam int TREE_LEVELS = levels_for(TREE_ROWS);

  // Partial product rows keep their own width, with the sign bit inverted in
  // place of a sign extension. Each product then lacks the constant below,
  // which the tree adds once for all lanes together with half of the
  // rounding offset, so two halves round by 2^(OUT_SHIFT-1).
  localparam longint PRODUCT_FIX = -(longint'(1) << (PRODUCT_W - 1)) + (longint'(1) << (TAP_W - 1)) + (longint'(1) << (SAMPLE_W - 1));
  localparam logic [ACC_W-1:0] TREE_FIX = ACC_W'(LANES * PRODUCT_FIX + (longint'(1) << (OUT_SHIFT - 2)));

  // ===========================================================================
  // E7: partial products in carry-save form
  // ===========================================================================

  wire [LANES-1:0][PRODUCT_W-1:0] lane_sum_next;
  wire [LANES-1:0][PRODUCT_W-1:0] lane_carry_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    wire [LANE_LEVELS:0][LANE_ROWS-1:0][PRODUCT_W-1:0] row;

    for (genvar index = 0; index < SAMPLE_W; index++) begin : gen_partial
      wire [TAP_W-1:0] masked = samples[lane][index] ? taps[lane] : '0;
      if (index < SAMPLE_W - 1) begin : gen_positive
        assign row[0][index] = PRODUCT_W'({~masked[TAP_W-1], masked[TAP_W-2:0]}) << index;
      end else begin : gen_negative
        assign row[0][index] = PRODUCT_W'({masked[TAP_W-1], ~masked[TAP_W-2:0]}) << index;
      end
    end

    for (genvar level = 0; level < LANE_LEVELS; level++) begin : gen_level
      localparam int COUNT  = rows_after(LANE_ROWS, level);
      localparam int GROUPS = COUNT / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : gen_csa
        wire [PRODUCT_W-1:0] a = row[level][3*group];
        wire [PRODUCT_W-1:0] b = row[level][3*group+1];
        wire [PRODUCT_W-1:0] c = row[level][3*group+2];
        assign row[level+1][2*group]   = a ^ b ^ c;
        assign row[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar pass = 3 * GROUPS; pass < COUNT; pass++) begin : gen_pass
        assign row[level+1][pass-GROUPS] = row[level][pass];
      end
    end

    assign lane_sum_next[lane]   = row[LANE_LEVELS][0];
    assign lane_carry_next[lane] = row[LANE_LEVELS][1];
  end

  logic [LANES-1:0][PRODUCT_W-1:0] lane_sum;
  logic [LANES-1:0][PRODUCT_W-1:0] lane_carry;

  always_ff @(posedge clk_pipe) begin
    lane_sum   <= lane_sum_next;
    lane_carry <= lane_carry_next;
  end

  // ===========================================================================
  // E8: adder tree in carry-save form
  // ===========================================================================

  wire [TREE_LEVELS:0][TREE_ROWS-1:0][ACC_W-1:0] tree_row;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_tree_input
    assign tree_row[0][2*lane]   = ACC_W'(lane_sum[lane]);
    assign tree_row[0][2*lane+1] = ACC_W'(lane_carry[lane]);
  end
  assign tree_row[0][2*LANES] = TREE_FIX;

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : gen_tree_level
    localparam int COUNT  = rows_after(TREE_ROWS, level);
    localparam int GROUPS = COUNT / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : gen_csa
      wire [ACC_W-1:0] a = tree_row[level][3*group];
      wire [ACC_W-1:0] b = tree_row[level][3*group+1];
      wire [ACC_W-1:0] c = tree_row[level][3*group+2];
      assign tree_row[level+1][2*group]   = a ^ b ^ c;
      assign tree_row[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (genvar pass = 3 * GROUPS; pass < COUNT; pass++) begin : gen_pass
      assign tree_row[level+1][pass-GROUPS] = tree_row[level][pass];
    end
  end

  logic [ACC_W-1:0] tree_sum;
  logic [ACC_W-1:0] tree_carry;

  always_ff @(posedge clk_pipe) begin
    tree_sum   <= tree_row[TREE_LEVELS][0];
    tree_carry <= tree_row[TREE_LEVELS][1];
  end

  // ===========================================================================
  // E9, E10: accumulate halves in carry-save form
  // ===========================================================================

  // The older half leaves the tree one cycle ahead of the newer half, so the
  // registers run free and need no valid.
  logic [ACC_W-1:0] older_sum;
  logic [ACC_W-1:0] older_carry;
  logic [ACC_W-1:0] first_sum;
  logic [ACC_W-1:0] first_carry;
  logic [ACC_W-1:0] acc_sum;
  logic [ACC_W-1:0] acc_carry;

  assign first_sum   = older_sum ^ older_carry ^ tree_sum;
  assign first_carry = ((older_sum & older_carry) | (older_sum & tree_sum) | (older_carry & tree_sum)) << 1;

  always_ff @(posedge clk_pipe) begin
    older_sum   <= tree_sum;
    older_carry <= tree_carry;
    acc_sum     <= first_sum ^ first_carry ^ tree_carry;
    acc_carry   <= ((first_sum & first_carry) | (first_sum & tree_carry) | (first_carry & tree_carry)) << 1;
  end

  // ===========================================================================
  // E11, E12: carry-propagate add in two parts
  // ===========================================================================

  logic [LOW_W:0]             low_total;
  logic [LOW_W-OUT_SHIFT-1:0] low_bits;
  logic                       low_carry;
  logic [HIGH_W-1:0]          high_sum;
  logic [HIGH_W-1:0]          high_carry;
  logic [SUM_W-1:0]           shifted;

  assign low_total = (LOW_W + 1)'(acc_sum[LOW_W-1:0]) + (LOW_W + 1)'(acc_carry[LOW_W-1:0]);

  always_ff @(posedge clk_pipe) begin
    low_bits   <= low_total[LOW_W-1:OUT_SHIFT];
    low_carry  <= low_total[LOW_W];
    high_sum   <= acc_sum[ACC_W-1:LOW_W];
    high_carry <= acc_carry[ACC_W-1:LOW_W];
    shifted    <= {high_sum + high_carry + HIGH_W'(low_carry), low_bits};
  end

  // ===========================================================================
  // E13, E14: saturate, spare stage
  // ===========================================================================

  logic                in_range;
  logic [RESULT_W-1:0] saturated;
  logic [RESULT_W-1:0] result;
  logic [RESULT_W-1:0] spare;

  assign in_range  = (shifted[SUM_W-1:RESULT_W-1] == '0) || (shifted[SUM_W-1:RESULT_W-1] == '1);
  assign saturated = in_range ? shifted[RESULT_W-1:0] : {shifted[SUM_W-1], {(RESULT_W - 1){~shifted[SUM_W-1]}}};

  always_ff @(posedge clk_pipe) begin
    result <= saturated;
    spare  <= result;
  end

  // ===========================================================================
  // E15: output register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid  <= result_valid;
      out_sample <= result_valid ? spare : '0;
    end
  end

endmodule
