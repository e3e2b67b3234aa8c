// ===========================================================================
// eq_update.sv : frame-update engine and indirect access
// ===========================================================================

module eq_update
  import eq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              frame_strobe,

  // Core shadow configuration
  input  logic              update_en,
  input  logic              load_pass,
  input  logic [3:0]        eshift,
  input  logic [3:0]        kt,
  input  logic [3:0]        ks,
  input  logic [23:0]       emin,
  input  logic [15:0]       woffset,
  input  logic [15:0]       wslope,
  input  logic [10:0]       wload,
  input  logic [13:0]       sstart,
  input  logic [15:0][13:0] proto0,
  input  logic [15:0][13:0] proto1,

  // Shadow load
  input  logic              apply_ready,
  output logic              apply_load,

  // Indirect access
  input  logic              ind_valid,
  input  logic [1:0]        ind_op,
  input  logic [2:0]        ind_part,
  input  logic [3:0]        ind_slot,
  input  logic [2:0]        ind_zone,
  input  logic [3:0]        ind_tap,
  input  logic [13:0]       ind_value,
  output logic              ind_finish,
  output logic [63:0]       ind_rdata,

  // Pass status
  output logic              pass_busy,
  output logic              pass_last,
  output logic [15:0]       pass_cycles,
  output logic [10:0]       skip_count,
  output logic              overrun,

  // Chains
  output logic [CMD_W-1:0]  cmd_out,
  input  logic [RET_W-1:0]  ret_in
);

  localparam logic        [15:0] RATIO_ONE     = 16'd16384;
  localparam logic signed [17:0] WEIGHT_MAX    = 18'sd1024;
  localparam logic        [15:0] CYCLES_MAX    = 16'hFFFF;
  localparam logic        [1:0]  IND_TAP_RD    = 2'd0;
  localparam logic        [1:0]  IND_TAP_WR    = 2'd1;
  localparam logic        [3:0]  CENTROID_LAST = 4'd15;

  // =========================================================================
  // Return chain input
  // =========================================================================

  logic        ret_valid;
  logic        ret_credit;
  logic [63:0] ret_word;
  logic        ret_is_credit;
  logic        ret_is_energy;
  logic        ret_is_data;
  logic [2:0]  ret_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= ret_in[RET_W-1];
    end
  end

  always_ff @(posedge clk) begin
    ret_credit <= ret_in[64];
    ret_word   <= ret_in[63:0];
  end

  assign ret_is_credit = ret_valid && ret_credit && !ret_word[3];
  assign ret_is_energy = ret_valid && ret_credit && ret_word[3];
  assign ret_is_data   = ret_valid && !ret_credit;
  assign ret_part      = ret_word[2:0];

  // =========================================================================
  // Pass control
  // =========================================================================

  // frame_q is the strobe's port register. The shadow loads one edge later
  // and the pass starts one edge after that, once CTRL is the loaded one.
  logic frame_q;
  logic start_check;
  logic starting;
  logic in_pass;
  logic pass_load;
  logic pass_end;
  logic cfg_pending;
  logic cfg_grant;

  assign starting   = start_check && update_en;
  assign in_pass    = pass_busy || starting;
  assign apply_load = frame_q && !in_pass && apply_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_q     <= 1'b0;
      start_check <= 1'b0;
      pass_busy   <= 1'b0;
      pass_load   <= 1'b0;
      pass_cycles <= '0;
      cfg_pending <= 1'b0;
    end else begin
      frame_q     <= frame_strobe;
      start_check <= frame_q && !in_pass;

      if (apply_load) begin
        cfg_pending <= 1'b1;
      end else if (cfg_grant) begin
        cfg_pending <= 1'b0;
      end

      // Two edges have passed since the strobe was sampled
      if (starting) begin
        pass_busy   <= 1'b1;
        pass_load   <= load_pass;
        pass_cycles <= 16'd2;
      end else if (pass_end) begin
        pass_busy <= 1'b0;
      end else if (pass_busy && pass_cycles != CYCLES_MAX) begin
        pass_cycles <= pass_cycles + 16'd1;
      end
    end
  end

  // =========================================================================
  // Engine clock gate
  // =========================================================================

  logic engine_clk;

  eq_clkgate u_engine_gate (
    .clk       (clk),
    .enable    (pass_busy || start_check || ind_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // =========================================================================
  // Credits and indirect state
  // =========================================================================

  logic [PARTS-1:0] credit;
  logic [PARTS-1:0] energy_busy;
  logic             ind_issued;
  logic             ind_write_wait;
  logic             read_grant;
  logic             read_indirect;
  logic             read_out;
  logic             read_is_ind;
  logic             read_out_energy;
  logic [2:0]       read_out_part;
  logic             take_zone;
  logic             take_ind;
  logic [2:0]       take_part;

  assign ind_finish = (ret_is_data && read_out && read_is_ind)
                   || (ret_is_credit && ind_write_wait && ret_part == ind_part);
  assign ind_rdata  = (ind_op == IND_TAP_RD) ? {32'd0, ret_word[31:0]} : ret_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit         <= '1;
      ind_issued     <= 1'b0;
      ind_write_wait <= 1'b0;
    end else begin
      if (take_zone || take_ind) begin
        credit[take_part] <= 1'b0;
      end
      if (ret_is_credit) begin
        credit[ret_part] <= 1'b1;
      end

      if (ind_finish) begin
        ind_issued     <= 1'b0;
        ind_write_wait <= 1'b0;
      end else if (take_ind) begin
        ind_issued     <= 1'b1;
        ind_write_wait <= 1'b1;
      end else if (read_grant && read_indirect) begin
        ind_issued <= 1'b1;
      end
    end
  end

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

  // Every return must answer the one read on the chain or bring back a
  // credit that the engine gave away.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && ret_valid) begin
      assert (ret_credit ? (ret_word[3] ? energy_busy[ret_part] : !credit[ret_part]) : read_out);
    end
  end

  // =========================================================================
  // Energy reads
  // =========================================================================

  // At most one read is on the chain, so a return needs no partition tag.
  // An indirect read goes ahead of the next channel-zone.
  logic [10:0] read_index;
  logic [9:0]  read_zone;
  logic        read_request;
  logic        read_energy;
  logic [2:0]  read_part;
  logic        read_held;
  logic        read_ready;
  logic        pass_read;
  logic        held_full;
  logic [23:0] held_e0;
  logic [24:0] held_e1;
  logic [13:0] held_s;
  logic [9:0]  held_zone;
  logic        divide_take;
  logic [CMD_W-1:0] read_cmd;

  assign read_indirect = ind_valid && ind_op != IND_TAP_WR && !ind_issued;
  assign pass_read     = pass_busy && !pass_load && !read_index[10] && (!held_full || divide_take);
  assign read_request  = !read_out && (read_indirect || pass_read);
  assign read_energy   = !read_indirect || ind_op != IND_TAP_RD;
  assign read_part     = read_indirect ? ind_part : read_index[2:0];
  assign read_held     = read_energy && energy_busy[read_part];
  assign read_ready    = read_request && !read_held;

  always_comb begin
    read_cmd = '0;
    read_cmd[CMD_W-1] = 1'b1;
    if (read_indirect) begin
      read_cmd[46:44] = ind_part;
      read_cmd[43:41] = (ind_op == IND_TAP_RD) ? OP_TRD : OP_ERD;
      read_cmd[40:37] = ind_slot;
      read_cmd[36:34] = ind_zone;
      read_cmd[33:30] = ind_tap;
    end else begin
      read_cmd[46:44] = read_index[2:0];
      read_cmd[43:41] = OP_ERC;
      read_cmd[40:37] = read_index[9:6];
      read_cmd[36:34] = read_index[5:3];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      read_out  <= 1'b0;
      held_full <= 1'b0;
    end else begin
      if (read_grant) begin
        read_out <= 1'b1;
      end else if (ret_is_data) begin
        read_out <= 1'b0;
      end

      if (divide_take) begin
        held_full <= 1'b0;
      end
      if (ret_is_data && read_out && !read_is_ind && ret_word[23:0] >= emin) begin
        held_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n || starting) begin
      read_index <= '0;
      skip_count <= '0;
    end else begin
      if (read_grant && !read_indirect) begin
        read_index <= read_index + 11'd1;
      end
      if (ret_is_data && read_out && !read_is_ind && ret_word[23:0] < emin) begin
        skip_count <= skip_count + 11'd1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (read_grant) begin
      read_is_ind     <= read_indirect;
      read_out_energy <= read_energy;
      read_out_part   <= read_part;
      read_zone       <= read_index[9:0];
    end
    if (ret_is_data && read_out && !read_is_ind) begin
      held_e0   <= ret_word[E0_LSB +: E0_W];
      held_e1   <= ret_word[E1_LSB +: E1_W];
      held_s    <= ret_word[S_LSB +: S_W];
      held_zone <= read_zone;
    end
  end

  // =========================================================================
  // Ratio divider
  // =========================================================================

  // Restoring division, one quotient bit a cycle. |E1| >= E0 clamps to one,
  // which also covers E0 = 0 when EMIN is 0 (E1 = 0 still gives zero).
  typedef enum logic [1:0] {DIV_IDLE, DIV_CHECK, DIV_LOOP, DIV_DONE} divide_state_t;

  divide_state_t divide_state;
  logic [24:0]   divide_magnitude;
  logic [23:0]   divide_e0;
  logic [23:0]   divide_remainder;
  logic [24:0]   divide_shift;
  logic [14:0]   divide_quotient;
  logic [3:0]    divide_count;
  logic          divide_negative;
  logic [13:0]   divide_s;
  logic [9:0]    divide_zone;
  logic          centroid_take;

  assign divide_take  = held_full && divide_state == DIV_IDLE;
  assign divide_shift = {divide_remainder, 1'b0};

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      divide_state <= DIV_IDLE;
    end else begin
      case (divide_state)
        DIV_IDLE: begin
          if (held_full) begin
            divide_state <= DIV_CHECK;
          end
        end
        DIV_CHECK: begin
          if (divide_magnitude == '0 || divide_magnitude >= {1'b0, divide_e0}) begin
            divide_state <= DIV_DONE;
          end else begin
            divide_state <= DIV_LOOP;
          end
        end
        DIV_LOOP: begin
          if (divide_count == '0) begin
            divide_state <= DIV_DONE;
          end
        end
        default: begin
          if (centroid_take) begin
            divide_state <= DIV_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge engine_clk) begin
    case (divide_state)
      DIV_IDLE: begin
        divide_magnitude <= held_e1[24] ? -held_e1 : held_e1;
        divide_negative  <= held_e1[24];
        divide_e0        <= held_e0;
        divide_s         <= held_s;
        divide_zone      <= held_zone;
      end
      DIV_CHECK: begin
        divide_remainder <= divide_magnitude[23:0];
        divide_count     <= 4'd13;
        if (divide_magnitude != '0 && divide_magnitude >= {1'b0, divide_e0}) begin
          divide_quotient <= RATIO_ONE[14:0];
        end else begin
          divide_quotient <= '0;
        end
      end
      DIV_LOOP: begin
        divide_count <= divide_count - 4'd1;
        if (divide_shift >= {1'b0, divide_e0}) begin
          divide_remainder <= 24'(divide_shift - {1'b0, divide_e0});
          divide_quotient  <= {divide_quotient[13:0], 1'b1};
        end else begin
          divide_remainder <= divide_shift[23:0];
          divide_quotient  <= {divide_quotient[13:0], 1'b0};
        end
      end
      default: begin
      end
    endcase
  end

  // =========================================================================
  // Centroid, smoothing and weight
  // =========================================================================

  // One sequence of steps per channel-zone, sharing one multiplier that is
  // split into three registered partial products.
  logic [3:0]          centroid_step;
  logic                centroid_busy;
  logic [15:0]         ratio_u;
  logic [13:0]         old_s;
  logic [9:0]          centroid_zone;
  logic [6:0]          rom_index;
  logic [13:0]         rom_value;
  logic [13:0]         table_low;
  logic [13:0]         table_high;
  logic signed [15:0]  factor_a;
  logic [13:0]         factor_b;
  logic signed [20:0]  partial_low;
  logic signed [20:0]  partial_mid;
  logic signed [20:0]  partial_high;
  logic signed [29:0]  product;
  logic signed [17:0]  work;
  logic signed [17:0]  delta;
  logic signed [17:0]  half_step;
  logic signed [17:0]  smooth_step;
  logic [13:0]         new_s;
  logic                zone_full;
  logic [10:0]         zone_w;
  logic [13:0]         zone_s;
  logic [9:0]          zone_index;
  logic                zone_release;
  logic                load_fill;

  assign centroid_take = !centroid_busy && divide_state == DIV_DONE;
  assign rom_index     = (centroid_step == 4'd1) ? ratio_u[15:9] : ratio_u[15:9] + 7'd1;
  assign half_step     = (ks == '0) ? 18'sd0 : 18'sd1 <<< (ks - 4'd1);

  always_comb begin
    if (ks == '0) begin
      smooth_step = delta;
    end else if (work == '0 && delta != '0) begin
      smooth_step = delta[17] ? -18'sd1 : 18'sd1;
    end else begin
      smooth_step = work;
    end
  end

  eq_acos_rom u_acos_rom (
    .index (rom_index),
    .value (rom_value)
  );

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      centroid_busy <= 1'b0;
      centroid_step <= '0;
    end else if (centroid_take) begin
      centroid_busy <= 1'b1;
      centroid_step <= 4'd1;
    end else if (centroid_busy) begin
      if (centroid_step != CENTROID_LAST) begin
        centroid_step <= centroid_step + 4'd1;
      end else if (!zone_full) begin
        centroid_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (centroid_take) begin
      ratio_u       <= divide_negative ? RATIO_ONE - 16'(divide_quotient) : RATIO_ONE + 16'(divide_quotient);
      old_s         <= divide_s;
      centroid_zone <= divide_zone;
    end
    if (centroid_busy) begin
      case (centroid_step)
        4'd1: begin
          table_low <= rom_value;
        end
        4'd2: begin
          table_high <= rom_value;
        end
        4'd3: begin
          factor_a <= $signed({2'b00, table_high}) - $signed({2'b00, table_low});
          factor_b <= {5'd0, ratio_u[8:0]};
        end
        4'd4,
        4'd12: begin
          partial_low  <= factor_a * $signed({1'b0, factor_b[4:0]});
          partial_mid  <= factor_a * $signed({1'b0, factor_b[9:5]});
          partial_high <= factor_a * $signed({1'b0, factor_b[13:10]});
        end
        4'd5,
        4'd13: begin
          product <= 30'(partial_low) + (30'(partial_mid) <<< 5) + (30'(partial_high) <<< 10);
        end
        4'd6: begin
          work <= $signed({4'd0, table_low}) + 18'(product >>> 9);
        end
        4'd7: begin
          delta <= work - $signed({4'd0, old_s});
        end
        4'd8: begin
          work <= delta + half_step;
        end
        4'd9: begin
          work <= work >>> ks;
        end
        4'd10: begin
          new_s <= 14'(old_s + 14'(smooth_step));
        end
        4'd11: begin
          factor_a <= $signed(wslope);
          factor_b <= new_s;
        end
        4'd14: begin
          work <= 18'($signed(woffset)) + 18'(product >>> 13);
        end
        default: begin
        end
      endcase
    end
  end

  // =========================================================================
  // Channel-zone handed to the target issue
  // =========================================================================

  // Filled from the weight step in a regular pass, or straight from the
  // index in a load pass, where every channel-zone takes the same weight.
  logic [10:0] load_index;

  assign load_fill = pass_busy && pass_load && !load_index[10] && !zone_full;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      zone_full <= 1'b0;
    end else if (centroid_busy && centroid_step == CENTROID_LAST && !zone_full) begin
      zone_full <= 1'b1;
    end else if (load_fill) begin
      zone_full <= 1'b1;
    end else if (zone_release) begin
      zone_full <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n || starting) begin
      load_index <= '0;
    end else if (load_fill) begin
      load_index <= load_index + 11'd1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (centroid_busy && centroid_step == CENTROID_LAST && !zone_full) begin
      zone_w     <= work[17] ? 11'd0 : (work > WEIGHT_MAX) ? 11'd1024 : work[10:0];
      zone_s     <= new_s;
      zone_index <= centroid_zone;
    end else if (load_fill) begin
      zone_w     <= (wload > 11'd1024) ? 11'd1024 : wload;
      zone_s     <= sstart;
      zone_index <= load_index[9:0];
    end
  end

  // =========================================================================
  // Target issue
  // =========================================================================

  // Targets leave a five-stage pipeline one tap a cycle. A pair is sent as
  // one TGT command, and the pipeline stalls while its command waits.
  typedef enum logic [1:0] {TGT_IDLE, TGT_RUN, TGT_TAIL, TGT_IND} target_state_t;

  target_state_t      target_state;
  logic               target_request;
  logic               target_grant;
  logic               target_advance;
  logic               pair_grant;
  logic [CMD_W-1:0]   target_cmd;
  logic [4:0]         feed_count;
  logic [2:0]         ind_pair;
  logic               stage0_valid;
  logic [3:0]         stage0_tap;
  logic [13:0]        stage0_base;
  logic [13:0]        stage0_top;
  logic               stage1_valid;
  logic [3:0]         stage1_tap;
  logic signed [13:0] stage1_base;
  logic signed [14:0] stage1_diff;
  logic               stage2_valid;
  logic [3:0]         stage2_tap;
  logic signed [13:0] stage2_base;
  logic signed [19:0] stage2_low;
  logic signed [19:0] stage2_mid;
  logic signed [18:0] stage2_high;
  logic               stage3_valid;
  logic [3:0]         stage3_tap;
  logic signed [13:0] stage3_base;
  logic signed [25:0] stage3_product;
  logic               stage4_valid;
  logic [3:0]         stage4_tap;
  logic [13:0]        stage4_target;
  logic [13:0]        even_target;
  logic               ind_write_ready;
  logic               pair_ready;
  logic [3:0]         feed_tap;

  assign feed_tap        = feed_count[3:0];
  assign ind_write_ready = ind_valid && ind_op == IND_TAP_WR && !ind_issued && credit[ind_part];
  assign take_ind        = target_state == TGT_IDLE && ind_write_ready;
  assign take_zone       = target_state == TGT_IDLE && !ind_write_ready && zone_full
                        && credit[zone_index[2:0]];
  assign take_part       = take_ind ? ind_part : zone_index[2:0];
  assign pair_ready      = stage4_valid && stage4_tap[0];
  assign target_request  = pair_ready || target_state == TGT_TAIL || target_state == TGT_IND;
  assign zone_release    = target_state == TGT_TAIL && target_grant;

  // Only a waiting pair stalls the pipeline, which is empty in the tail and
  // in an indirect write. The tail's wait for its partition then stays off
  // the enable of every stage register.
  assign pair_grant      = pair_ready && !cfg_pending && !read_ready;
  assign target_advance  = !pair_ready || pair_grant;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!stage4_valid || target_state == TGT_RUN);
      assert (!pair_ready || target_grant == pair_grant);
    end
  end

  always_comb begin
    target_cmd = '0;
    target_cmd[CMD_W-1] = 1'b1;
    if (target_state == TGT_IND) begin
      target_cmd[46:44] = ind_part;
      target_cmd[43:41] = OP_TGT;
      target_cmd[40:37] = ind_slot;
      target_cmd[36:34] = ind_zone;
      target_cmd[33:31] = ind_pair;
      target_cmd[30]    = 1'b1;
      target_cmd[29]    = ind_pair == ind_tap[3:1] && ind_tap[0];
      target_cmd[28]    = ind_pair == ind_tap[3:1] && !ind_tap[0];
      target_cmd[27:14] = ind_value;
      target_cmd[13:0]  = ind_value;
    end else if (target_state == TGT_TAIL) begin
      target_cmd[46:44] = zone_index[2:0];
      target_cmd[43:41] = pass_load ? OP_EINIT : OP_SWR;
      target_cmd[40:37] = zone_index[9:6];
      target_cmd[36:34] = zone_index[5:3];
      target_cmd[13:0]  = zone_s;
    end else begin
      target_cmd[46:44] = zone_index[2:0];
      target_cmd[43:41] = OP_TGT;
      target_cmd[40:37] = zone_index[9:6];
      target_cmd[36:34] = zone_index[5:3];
      target_cmd[33:31] = stage4_tap[3:1];
      target_cmd[30]    = pass_load;
      target_cmd[29:28] = 2'b11;
      target_cmd[27:14] = stage4_target;
      target_cmd[13:0]  = even_target;
    end
  end

  // Sequence
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      target_state <= TGT_IDLE;
      feed_count   <= '0;
      ind_pair     <= '0;
    end else begin
      case (target_state)
        TGT_IDLE: begin
          feed_count <= '0;
          ind_pair   <= '0;
          if (take_ind) begin
            target_state <= TGT_IND;
          end else if (take_zone) begin
            target_state <= TGT_RUN;
          end
        end
        TGT_RUN: begin
          if (target_advance && !feed_count[4]) begin
            feed_count <= feed_count + 5'd1;
          end
          if (pair_ready && target_grant && stage4_tap == 4'd15) begin
            target_state <= TGT_TAIL;
          end
        end
        TGT_TAIL: begin
          if (target_grant) begin
            target_state <= TGT_IDLE;
          end
        end
        default: begin
          if (target_grant) begin
            ind_pair <= ind_pair + 3'd1;
            if (ind_pair == 3'd7) begin
              target_state <= TGT_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Pipeline valids
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else if (target_advance) begin
      stage0_valid <= target_state == TGT_RUN && !feed_count[4];
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // Target arithmetic
  always_ff @(posedge engine_clk) begin
    if (target_advance) begin
      stage0_tap     <= feed_tap;
      stage0_base    <= proto0[feed_tap];
      stage0_top     <= proto1[feed_tap];

      stage1_tap     <= stage0_tap;
      stage1_base    <= $signed(stage0_base);
      stage1_diff    <= $signed({stage0_top[13], stage0_top}) - $signed({stage0_base[13], stage0_base});

      stage2_tap     <= stage1_tap;
      stage2_base    <= stage1_base;
      stage2_low     <= stage1_diff * $signed({1'b0, zone_w[3:0]});
      stage2_mid     <= stage1_diff * $signed({1'b0, zone_w[7:4]});
      stage2_high    <= stage1_diff * $signed({1'b0, zone_w[10:8]});

      stage3_tap     <= stage2_tap;
      stage3_base    <= stage2_base;
      stage3_product <= 26'(stage2_low) + (26'(stage2_mid) <<< 4) + (26'(stage2_high) <<< 8);

      stage4_tap     <= stage3_tap;
      stage4_target  <= 14'(stage3_base + 14'(stage3_product >>> 10));

      if (stage4_valid && !stage4_tap[0]) begin
        even_target <= stage4_target;
      end
    end
  end

  // =========================================================================
  // Energy commands in the partitions
  // =========================================================================

  // A partition holds one energy command (ERC, ERD, SWR, EINIT), which
  // accumulations in flight can delay. Its next one is sent only once the
  // read data or the energy credit of the last one is back.
  logic energy_tail;
  logic tail_held;

  assign energy_tail = target_state == TGT_TAIL;
  assign tail_held   = energy_tail && energy_busy[zone_index[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_busy <= '0;
    end else begin
      if (ret_is_data && read_out_energy) begin
        energy_busy[read_out_part] <= 1'b0;
      end
      if (ret_is_energy) begin
        energy_busy[ret_part] <= 1'b0;
      end
      if (read_grant && read_energy) begin
        energy_busy[read_part] <= 1'b1;
      end
      if (target_grant && energy_tail) begin
        energy_busy[zone_index[2:0]] <= 1'b1;
      end
    end
  end

  // =========================================================================
  // Command issue
  // =========================================================================

  // CFG goes first so that ESHIFT and KT reach every partition promptly,
  // then the single read, which sets the pace of a regular pass. A read or
  // a tail that waits for its partition's last energy command lets the
  // other requests go.
  assign cfg_grant    = cfg_pending;
  assign read_grant   = read_ready && !cfg_pending;
  assign target_grant = target_request && !tail_held && !cfg_pending && !read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_out <= '0;
    end else if (cfg_grant) begin
      cmd_out <= {1'b1, 3'd0, OP_CFG, 33'd0, kt, eshift};
    end else if (read_grant) begin
      cmd_out <= read_cmd;
    end else if (target_grant) begin
      cmd_out <= target_cmd;
    end else begin
      cmd_out <= '0;
    end
  end

  // =========================================================================
  // Pass end
  // =========================================================================

  logic reads_done;
  logic loads_done;

  assign reads_done = pass_load || (read_index[10] && !read_out && !held_full
                                    && divide_state == DIV_IDLE && !centroid_busy);
  assign loads_done = !pass_load || load_index[10];
  assign pass_end   = pass_busy && reads_done && loads_done && !zone_full
                   && target_state == TGT_IDLE && &credit;

  // The events are raised from the registers that hold them, not registered
  // again here, so that the first edge of a core reset, which clears those
  // registers, is also the edge that takes the event on to eq_cfg_sync.
  // pass_last is high in the cycle up to the edge that ends the pass, while
  // pass_cycles and skip_count hold the pass's figures; overrun is high in
  // the cycle after the edge that samples a strobe during a pass.
  assign pass_last  = pass_end;
  assign overrun    = frame_q && in_pass;

endmodule
