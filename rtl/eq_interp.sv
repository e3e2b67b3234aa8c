// ===========================================================================
// eq_interp.sv : tap banks, interpolation, target buffer, tap step
// ===========================================================================

module eq_interp
  import eq_pkg::*;
(
  input  logic                       clk,
  input  logic                       clk_pipe,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Stream tag at the partition input register
  input  logic                       take,
  input  logic [3:0]                 slot,
  input  logic [2:0]                 zone,
  input  logic [5:0]                 frac,
  input  logic                       stage3_valid,
  output logic [HALF-1:0][TAP_W-1:0] taps,

  // Commands
  input  logic [3:0]                 kt,
  input  logic [40:0]                payload,
  input  logic                       tgt_write,
  input  logic                       trd_request,
  output logic                       credit,
  output logic                       trd_valid,
  output logic [TAP_W-1:0]           trd_tap,
  output logic                       active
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

  localparam int FRAC_W      = 6;
  localparam int WEIGHTED_W  = TAP_W + FRAC_W;
  localparam int WORD_W      = HALF * TAP_W;
  localparam int ROWS        = FRAC_W + 2;
  localparam int LEVELS      = levels_for(ROWS);
  localparam int STEP_W      = TAP_W + 2;

  // Tap rows carry an inverted sign bit in place of a sign extension. Their
  // seven offsets add up to 2^19 modulo 2^20.
  localparam logic [WEIGHTED_W-1:0] SIGN_FIX = WEIGHTED_W'(1 << (WEIGHTED_W - 1));

  // ===========================================================================
  // Target buffer
  // ===========================================================================

  // Each TGT pair has its own clock gate, so the buffer needs no load muxes.
  wire [TAPS-1:0][TAP_W-1:0] target;
  wire [TAPS-1:0]            target_enable;

  for (genvar pair = 0; pair < HALF; pair++) begin : gen_pair
    logic                  pair_clk;
    logic                  pair_enable;
    logic [1:0][TAP_W-1:0] value;
    logic [1:0]            enable;

    assign pair_enable = (tgt_write && payload[33:31] == 3'(pair)) || !rst_n;

    eq_clkgate u_gate (
      .clk       (clk),
      .enable    (pair_enable),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      value  <= payload[27:0];
      enable <= payload[29:28];
    end

    assign target[2*pair]          = value[0];
    assign target[2*pair+1]        = value[1];
    assign target_enable[2*pair]   = enable[0];
    assign target_enable[2*pair+1] = enable[1];
  end

  logic       tgt_last;
  logic [3:0] step_slot;
  logic [2:0] step_zone;
  logic       step_load;

  assign tgt_last = tgt_write && payload[33:31] == 3'd7;

  always_ff @(posedge clk) begin
    if (tgt_last) begin
      step_slot <= payload[40:37];
      step_zone <= payload[36:34];
      step_load <= payload[30];
    end
  end

  // ===========================================================================
  // Bank access
  // ===========================================================================

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_READ,
    STEP_WAIT,
    STEP_WRITE
  } step_state_t;

  step_state_t                step_state;
  logic                       step_half;
  logic                       trd_pending;
  logic [3:0]                 trd_slot;
  logic [2:0]                 trd_zone;
  logic [3:0]                 trd_index;
  logic [3:0]                 slot3;
  logic [2:0]                 zone3;
  logic [FRAC_W-1:0]          frac3;
  logic [HALF-1:0][TAP_W-1:0] new_taps;

  logic       fir_read;
  logic       step_issue;
  logic       trd_issue;
  logic       step_issued;
  logic       trd_issued;
  logic [6:0] fir_addr_even;
  logic [6:0] fir_addr_odd;
  logic [6:0] access_addr;
  logic       access_odd;

  // FIR reads own the banks at E3 and E4. The tap step and TRD take the
  // other cycles, the step first.
  assign fir_read   = take || stage3_valid;
  assign step_issue = !fir_read && (step_state == STEP_READ || step_state == STEP_WRITE);
  assign trd_issue  = !fir_read && !step_issue && trd_pending;

  // Even bank holds zones 0, 2, 4, 6. For zone 7 it reads zone 0, which the
  // zero fraction cancels.
  assign fir_addr_even = take ? {slot, zone[2:1] + 2'(zone[0]), 1'b1} : {slot3, zone3[2:1] + 2'(zone3[0]), 1'b0};
  assign fir_addr_odd  = take ? {slot, zone[2:1], 1'b1} : {slot3, zone3[2:1], 1'b0};

  assign access_addr = step_issue ? {step_slot, step_zone[2:1], step_half} : {trd_slot, trd_zone[2:1], trd_index[3]};
  assign access_odd  = step_issue ? step_zone[0] : trd_zone[0];

  logic         even_enable;
  logic         even_write;
  logic [6:0]   even_addr;
  logic [127:0] even_rd_data;
  logic         odd_enable;
  logic         odd_write;
  logic [6:0]   odd_addr;
  logic [127:0] odd_rd_data;
  logic [127:0] bank_wr_data;

  assign even_enable  = fir_read || ((step_issue || trd_issue) && !access_odd);
  assign even_write   = step_issue && step_state == STEP_WRITE && !access_odd;
  assign even_addr    = fir_read ? fir_addr_even : access_addr;
  assign odd_enable   = fir_read || ((step_issue || trd_issue) && access_odd);
  assign odd_write    = step_issue && step_state == STEP_WRITE && access_odd;
  assign odd_addr     = fir_read ? fir_addr_odd : access_addr;
  assign bank_wr_data = {(128 - WORD_W)'(0), new_taps};

  eq_tap_ram u_even_bank (
    .clk     (clk),
    .enable  (even_enable),
    .write   (even_write),
    .addr    (even_addr),
    .wr_data (bank_wr_data),
    .rd_data (even_rd_data)
  );

  eq_tap_ram u_odd_bank (
    .clk     (clk),
    .enable  (odd_enable),
    .write   (odd_write),
    .addr    (odd_addr),
    .wr_data (bank_wr_data),
    .rd_data (odd_rd_data)
  );

  // ===========================================================================
  // E3, E4: tag and read data
  // ===========================================================================

  logic [HALF-1:0][TAP_W-1:0] even_word;
  logic [HALF-1:0][TAP_W-1:0] odd_word;
  logic [FRAC_W-1:0]          row_odd;
  logic                       lower_odd;

  always_ff @(posedge clk_pipe) begin
    if (take) begin
      slot3 <= slot;
      zone3 <= zone;
      frac3 <= frac;
    end
  end

  // Row k of the weighted sum takes the upper zone where fraction bit k is
  // set and the lower zone elsewhere, which adds upper * f + lower * (63 - f).
  // One more row of the lower zone completes lower * (64 - f).
  always_ff @(posedge clk_pipe) begin
    even_word <= even_rd_data[WORD_W-1:0];
    odd_word  <= odd_rd_data[WORD_W-1:0];
    row_odd   <= frac3 ^ {FRAC_W{zone3[0]}};
    lower_odd <= zone3[0];
  end

  // A step or TRD read keeps only its own bank, and a step read also takes
  // its half of the targets, so that the step arithmetic starts from flops.
  logic                       access_odd_q;
  logic [HALF-1:0][TAP_W-1:0] access_word;
  logic [HALF-1:0][TAP_W-1:0] target_word;
  logic [HALF-1:0]            target_word_enable;

  always_ff @(posedge clk) begin
    if (step_issue || trd_issue)
      access_odd_q <= access_odd;
  end

  always_ff @(posedge clk_pipe) begin
    if (step_issued || trd_issued)
      access_word <= access_odd_q ? odd_rd_data[WORD_W-1:0] : even_rd_data[WORD_W-1:0];
    if (step_issued) begin
      target_word        <= step_half ? target[TAPS-1:HALF] : target[HALF-1:0];
      target_word_enable <= step_half ? target_enable[TAPS-1:HALF] : target_enable[HALF-1:0];
    end
  end

  // ===========================================================================
  // E5: weighted sum in carry-save form
  // ===========================================================================

  wire [HALF-1:0][WEIGHTED_W-1:0] weighted_sum_next;
  wire [HALF-1:0][WEIGHTED_W-1:0] weighted_carry_next;

  for (genvar tap = 0; tap < HALF; tap++) begin : gen_tap
    wire [LEVELS:0][ROWS-1:0][WEIGHTED_W-1:0] row;
    wire [TAP_W-1:0] lower = lower_odd ? odd_word[tap] : even_word[tap];

    for (genvar index = 0; index < FRAC_W; index++) begin : gen_weight
      wire [TAP_W-1:0] chosen = row_odd[index] ? odd_word[tap] : even_word[tap];
      assign row[0][index] = WEIGHTED_W'({~chosen[TAP_W-1], chosen[TAP_W-2:0]}) << index;
    end
    assign row[0][FRAC_W]   = WEIGHTED_W'({~lower[TAP_W-1], lower[TAP_W-2:0]});
    assign row[0][FRAC_W+1] = SIGN_FIX;

    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
      localparam int COUNT  = rows_after(ROWS, level);
      localparam int GROUPS = COUNT / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : gen_csa
        wire [WEIGHTED_W-1:0] a = row[level][3*group];
        wire [WEIGHTED_W-1:0] b = row[level][3*group+1];
        wire [WEIGHTED_W-1:0] c = row[level][3*group+2];
        assign row[level+1][2*group]   = a ^ b ^ c;
        assign row[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar pass = 3 * GROUPS; pass < COUNT; pass++) begin : gen_pass
        assign row[level+1][pass-GROUPS] = row[level][pass];
      end
    end

    assign weighted_sum_next[tap]   = row[LEVELS][0];
    assign weighted_carry_next[tap] = row[LEVELS][1];
  end

  logic [HALF-1:0][WEIGHTED_W-1:0] weighted_sum;
  logic [HALF-1:0][WEIGHTED_W-1:0] weighted_carry;

  always_ff @(posedge clk_pipe) begin
    weighted_sum   <= weighted_sum_next;
    weighted_carry <= weighted_carry_next;
  end

  // ===========================================================================
  // E6: interpolated taps
  // ===========================================================================

  logic [HALF-1:0][WEIGHTED_W-1:0] weighted;

  always_comb begin
    for (int tap = 0; tap < HALF; tap++)
      weighted[tap] = weighted_sum[tap] + weighted_carry[tap];
  end

  always_ff @(posedge clk_pipe) begin
    for (int tap = 0; tap < HALF; tap++)
      taps[tap] <= TAP_W'(weighted[tap] >> FRAC_W);
  end

  // ===========================================================================
  // Tap step sequence
  // ===========================================================================

  // A read at edge R leaves the word registers at R+1. The three arithmetic
  // stages load at R+2, R+3 and R+4, and the write can go from R+5.
  logic step_read_issue;
  logic step_write_issue;
  logic step_word_valid;
  logic step_round_valid;
  logic step_move_valid;

  assign step_read_issue  = step_issue && step_state == STEP_READ;
  assign step_write_issue = step_issue && step_state == STEP_WRITE;
  assign credit           = step_write_issue && step_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_state       <= STEP_IDLE;
      step_half        <= 1'b0;
      step_issued      <= 1'b0;
      step_word_valid  <= 1'b0;
      step_round_valid <= 1'b0;
      step_move_valid  <= 1'b0;
    end else begin
      step_issued      <= step_read_issue;
      step_word_valid  <= step_issued;
      step_round_valid <= step_word_valid;
      step_move_valid  <= step_round_valid;
      case (step_state)
        STEP_IDLE: begin
          if (tgt_last) begin
            step_state <= STEP_READ;
            step_half  <= 1'b0;
          end
        end
        STEP_READ: begin
          if (step_issue)
            step_state <= STEP_WAIT;
        end
        STEP_WAIT: begin
          if (step_move_valid)
            step_state <= STEP_WRITE;
        end
        STEP_WRITE: begin
          if (step_issue) begin
            if (step_half)
              step_state <= STEP_IDLE;
            else
              step_state <= STEP_READ;
            step_half <= 1'b1;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Tap step arithmetic
  // ===========================================================================

  // (d + 2^(K-1)) >>> K equals (d >>> K) + d[K-1], so the rounding becomes the
  // carry into the final add. The bit K-1 is kept decoded, off the data path.
  logic [STEP_W-1:0] round_select;

  always_ff @(posedge clk) begin
    round_select <= (kt == 4'd0) ? '0 : STEP_W'(1) << (kt - 4'd1);
  end

  logic [HALF-1:0][STEP_W-1:0] difference;
  logic [HALF-1:0][TAP_W-1:0]  difference_old;
  logic [HALF-1:0][STEP_W-1:0] shifted;
  logic [HALF-1:0]             round_bit;
  logic [HALF-1:0]             no_move;
  logic [HALF-1:0][TAP_W-1:0]  addend;
  logic [HALF-1:0]             carry_in;
  logic [HALF-1:0][TAP_W-1:0]  move;
  logic [HALF-1:0]             move_carry;
  logic [HALF-1:0][TAP_W-1:0]  move_old;

  // Difference to the target
  always_ff @(posedge clk_pipe) begin
    if (step_word_valid) begin
      for (int tap = 0; tap < HALF; tap++) begin
        difference[tap]     <= STEP_W'(signed'(target_word[tap])) - STEP_W'(signed'(access_word[tap]));
        difference_old[tap] <= access_word[tap];
      end
    end
  end

  // Shift by KT, then at least one LSB toward the target
  for (genvar tap = 0; tap < HALF; tap++) begin : gen_step
    wire [STEP_W-1:0] value = difference[tap];
    wire              negative = value[STEP_W-1];

    assign shifted[tap]   = STEP_W'(signed'(value) >>> kt);
    assign round_bit[tap] = |(value & round_select);
    assign no_move[tap]   = round_bit[tap] ? (shifted[tap] == '1) : (shifted[tap] == '0);
    assign addend[tap]    = (no_move[tap] && value != '0) ? {TAP_W{negative}} : TAP_W'(shifted[tap]);
    assign carry_in[tap]  = (no_move[tap] && value != '0) ? !negative : round_bit[tap];
  end

  always_ff @(posedge clk_pipe) begin
    if (step_round_valid) begin
      move       <= addend;
      move_carry <= carry_in;
      move_old   <= difference_old;
    end
  end

  // New taps, held until the write
  always_ff @(posedge clk_pipe) begin
    if (step_move_valid) begin
      for (int tap = 0; tap < HALF; tap++) begin
        if (!target_word_enable[tap])
          new_taps[tap] <= move_old[tap];
        else if (step_load)
          new_taps[tap] <= target_word[tap];
        else
          new_taps[tap] <= move_old[tap] + move[tap] + TAP_W'(move_carry[tap]);
      end
    end
  end

  // ===========================================================================
  // Tap read
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (trd_request) begin
      trd_slot  <= payload[40:37];
      trd_zone  <= payload[36:34];
      trd_index <= payload[33:30];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trd_pending <= 1'b0;
      trd_issued  <= 1'b0;
      trd_valid   <= 1'b0;
    end else begin
      trd_pending <= trd_request || (trd_pending && !trd_issue);
      trd_issued  <= trd_issue;
      trd_valid   <= trd_issued;
    end
  end

  assign trd_tap = access_word[trd_index[2:0]];

  // Gated pipeline registers must run while a step or read is under way.
  assign active = step_state != STEP_IDLE || trd_pending || trd_issued;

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
      assert (!(tgt_write && step_state != STEP_IDLE));
      assert (!(trd_request && (trd_pending || trd_issued || trd_valid)));
    end
  end

endmodule
