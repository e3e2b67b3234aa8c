// ===========================================================================
// eq_energy.sv : lag-0 and lag-1 energy sums, engine access
// ===========================================================================

module eq_energy
  import eq_pkg::*;
(
  input  logic                clk,
  input  logic                clk_pipe,
  input  logic                rst_n,
  input  logic [3:0]          eshift,

  // Stream tag at the partition input register
  input  logic [3:0]          slot,
  input  logic [2:0]          zone,
  input  logic                stage7_valid,
  input  logic                stage8_valid,
  input  logic                stage9_valid,
  input  logic                stage10_valid,

  // Sample pair, stage 6
  input  logic [SAMPLE_W-1:0] sample,
  input  logic [SAMPLE_W-1:0] prev_sample,

  // Engine commands
  input  logic                op_request,
  input  logic [2:0]          op,
  input  logic [40:0]         payload,
  output logic                read_valid,
  output logic [63:0]         read_data,
  output logic                write_done,
  output logic                active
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

  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int LOW_W     = PRODUCT_W / 2;
  localparam int HIGH_W    = PRODUCT_W - LOW_W;
  localparam int ROWS      = SAMPLE_W + 1;
  localparam int LEVELS    = levels_for(ROWS);

  localparam logic [63:0] SUM_MASK      = 64'((64'd1 << S_LSB) - 1);
  localparam logic [63:0] CENTROID_MASK = ~SUM_MASK;

  // Rows carry an inverted sign bit in place of a sign extension, corrected
  // by this constant.
  localparam logic [PRODUCT_W-1:0] SIGN_FIX = PRODUCT_W'((1 << (PRODUCT_W - 1)) + (1 << SAMPLE_W));

  // ===========================================================================
  // Address delay
  // ===========================================================================

  logic [10:3][6:0] address;

  always_ff @(posedge clk_pipe) begin
    address[3] <= {slot, zone};
    for (int stage = 4; stage <= 10; stage++)
      address[stage] <= address[stage-1];
  end

  // ===========================================================================
  // E7: products in carry-save form, rounding offset included
  // ===========================================================================

  logic [PRODUCT_W-1:0] offset;

  assign offset = SIGN_FIX + ((eshift == 4'd0) ? '0 : PRODUCT_W'(1) << (eshift - 4'd1));

  wire [1:0][PRODUCT_W-1:0] product_sum_next;
  wire [1:0][PRODUCT_W-1:0] product_carry_next;

  for (genvar term = 0; term < 2; term++) begin : gen_term
    wire [LEVELS:0][ROWS-1:0][PRODUCT_W-1:0] row;
    wire [SAMPLE_W-1:0] multiplier = (term == 0) ? sample : prev_sample;

    for (genvar index = 0; index < SAMPLE_W; index++) begin : gen_partial
      wire [SAMPLE_W-1:0] masked = multiplier[index] ? sample : '0;
      if (index < SAMPLE_W - 1) begin : gen_positive
        assign row[0][index] = PRODUCT_W'({~masked[SAMPLE_W-1], masked[SAMPLE_W-2:0]}) << index;
      end else begin : gen_negative
        assign row[0][index] = PRODUCT_W'({masked[SAMPLE_W-1], ~masked[SAMPLE_W-2:0]}) << index;
      end
    end
    assign row[0][SAMPLE_W] = offset;

    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
      localparam int COUNT  = rows_after(ROWS, level);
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

    assign product_sum_next[term]   = row[LEVELS][0];
    assign product_carry_next[term] = row[LEVELS][1];
  end

  logic [1:0][PRODUCT_W-1:0] product_sum;
  logic [1:0][PRODUCT_W-1:0] product_carry;

  // Each term keeps the ESHIFT of its rounding offset down to E10, because
  // a CFG load can land between E7 and E10.
  logic [9:7][3:0] shift;

  always_ff @(posedge clk_pipe) begin
    product_sum   <= product_sum_next;
    product_carry <= product_carry_next;
    shift[7]      <= eshift;
    shift[8]      <= shift[7];
    shift[9]      <= shift[8];
  end

  // ===========================================================================
  // E8, E9: carry-propagate add in two parts
  // ===========================================================================

  logic [1:0][LOW_W:0]       low_total;
  logic [1:0][LOW_W-1:0]     low_bits;
  logic [1:0]                low_carry;
  logic [1:0][HIGH_W-1:0]    high_sum;
  logic [1:0][HIGH_W-1:0]    high_carry;
  logic [1:0][PRODUCT_W-1:0] product;
  logic [PRODUCT_W-1:0]      term0;
  logic [PRODUCT_W-1:0]      term1;

  always_comb begin
    for (int term = 0; term < 2; term++)
      low_total[term] = (LOW_W + 1)'(LOW_W'(product_sum[term])) + (LOW_W + 1)'(LOW_W'(product_carry[term]));
  end

  always_ff @(posedge clk_pipe) begin
    for (int term = 0; term < 2; term++) begin
      low_bits[term]   <= LOW_W'(low_total[term]);
      low_carry[term]  <= 1'(low_total[term] >> LOW_W);
      high_sum[term]   <= HIGH_W'(product_sum[term] >> LOW_W);
      high_carry[term] <= HIGH_W'(product_carry[term] >> LOW_W);
      product[term]    <= {high_sum[term] + high_carry[term] + HIGH_W'(low_carry[term]), low_bits[term]};
    end
  end

  // ===========================================================================
  // E10: shift by ESHIFT
  // ===========================================================================

  always_ff @(posedge clk_pipe) begin
    term0 <= product[0] >> shift[9];
    term1 <= PRODUCT_W'(signed'(product[1]) >>> shift[9]);
  end

  // ===========================================================================
  // Energy memory
  // ===========================================================================

  // Accumulation reads at E9 and writes at E11. An engine operation takes a
  // cycle in which neither port is busy and no accumulation to its word sits
  // between read and write. It also waits for an accumulation to its word
  // that reads at the next edge, because the first ERC of a pass could act
  // at the sixth edge after the frame strobe's, one edge before the read of
  // a beat presented in the cycle before the strobe.
  logic           op_pending;
  logic [2:0]     op_kind;
  logic [6:0]     op_address;
  logic [S_W-1:0] op_centroid;
  logic           op_issue;
  logic           op_reads;
  logic           op_writes;
  logic           op_read_issued;

  logic        rd_en;
  logic [6:0]  rd_addr;
  logic [63:0] rd_data;
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] wr_mask;
  logic [63:0] word;
  logic        accumulate;
  logic [63:0] accumulated;
  logic [63:0] accumulate_mask;
  logic        bypass_hit;
  logic        bypass_sums;
  logic        bypass_frozen;
  logic        bypass_centroid;
  logic [63:0] bypass_data;
  logic [63:0] bypass_select;

  assign op_reads  = op_kind == OP_ERC || op_kind == OP_ERD;
  assign op_writes = op_kind == OP_ERC || op_kind == OP_SWR || op_kind == OP_EINIT;
  assign op_issue  = op_pending && !stage8_valid && !stage10_valid
                  && !(stage7_valid && address[7] == op_address)
                  && !(stage9_valid && address[9] == op_address);

  assign rd_en   = stage8_valid || (op_issue && op_reads);
  assign rd_addr = stage8_valid ? address[8] : op_address;
  assign wr_en   = accumulate || (op_issue && op_writes);
  assign wr_addr = stage10_valid ? address[10] : op_address;
  assign wr_data = stage10_valid ? accumulated : {op_centroid, S_LSB'(0)};

  always_comb begin
    if (stage10_valid)
      wr_mask = accumulate_mask;
    else if (op_kind == OP_ERC)
      wr_mask = SUM_MASK;
    else if (op_kind == OP_SWR)
      wr_mask = CENTROID_MASK;
    else
      wr_mask = '1;
  end

  eq_energy_ram u_ram (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

  // Write-to-read bypass
  // Two samples of one slot can be two cycles apart across a line start, and
  // then the second read lands at the edge of the first write, where the
  // macro returns the old word. The write is registered and merged into the
  // read data one edge later, by field, since every write mask covers whole
  // fields. The read of an ERC keeps the old word.
  assign bypass_hit = rd_en && wr_en && rd_addr == wr_addr && !(op_issue && op_reads);

  always_ff @(posedge clk_pipe) begin
    bypass_sums     <= bypass_hit && wr_mask[E0_LSB];
    bypass_frozen   <= bypass_hit && wr_mask[FROZEN_BIT];
    bypass_centroid <= bypass_hit && wr_mask[S_LSB];
    bypass_data     <= wr_data;
  end

  always_comb begin
    bypass_select                    = '0;
    bypass_select[E0_LSB +: E0_W]    = {E0_W{bypass_sums}};
    bypass_select[E1_LSB +: E1_W]    = {E1_W{bypass_sums}};
    bypass_select[FROZEN_BIT]        = bypass_frozen;
    bypass_select[S_LSB +: S_W]      = {S_W{bypass_centroid}};
  end

  always_ff @(posedge clk_pipe) begin
    word <= (rd_data & ~bypass_select) | (bypass_data & bypass_select);
  end

  // ===========================================================================
  // E11: accumulate with freeze
  // ===========================================================================

  logic [E0_W-1:0] old_e0;
  logic [E1_W-1:0] old_e1;
  logic            frozen;
  logic [E0_W:0]   sum0;
  logic [E1_W:0]   sum1;
  logic            overflow;

  assign old_e0   = word[E0_LSB +: E0_W];
  assign old_e1   = word[E1_LSB +: E1_W];
  assign frozen   = word[FROZEN_BIT];
  assign sum0     = {1'b0, old_e0} + (E0_W + 1)'(term0);
  assign sum1     = (E1_W + 1)'(signed'(old_e1)) + (E1_W + 1)'(signed'(term1));
  assign overflow = sum0[E0_W] || (sum1[E1_W] != sum1[E1_W-1]);

  // A frozen word is left alone. On overflow only the frozen flag is
  // written, which keeps the late overflow decision off the data pins.
  assign accumulate      = stage10_valid && !frozen;
  assign accumulated     = 64'({overflow, sum1[E1_W-1:0], sum0[E0_W-1:0]});
  assign accumulate_mask = overflow ? 64'(1) << FROZEN_BIT : SUM_MASK;

  // ===========================================================================
  // Engine operations
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (op_request) begin
      op_kind     <= op;
      op_address  <= payload[40:34];
      op_centroid <= payload[S_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_pending     <= 1'b0;
      op_read_issued <= 1'b0;
      read_valid     <= 1'b0;
      write_done     <= 1'b0;
    end else begin
      op_pending     <= op_request || (op_pending && !op_issue);
      op_read_issued <= op_issue && op_reads;
      read_valid     <= op_read_issued;
      write_done     <= op_issue && !op_reads;
    end
  end

  assign read_data = word;
  assign active    = op_pending || op_read_issued;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The checks start once the reset has been low at two edges in a row,
  // because gate simulation starts every flop at a random value, and a
  // random reset stage can look like a one-edge reset of this unit alone.
  logic reset_held = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= !rst_n;
    if (!rst_n && reset_held)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(op_request && op_pending));
    end
  end

endmodule
