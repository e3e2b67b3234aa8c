// ===========================================================================
// eq_part.sv : equalizer partition, sixteen channels
// ===========================================================================

module eq_part
  import eq_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic [2:0]          part_id,

  input  logic                in_valid,
  input  logic [4:0]          in_beat,
  input  logic [2:0]          in_zone,
  input  logic [5:0]          in_frac,
  input  logic                in_first,
  input  logic [SAMPLE_W-1:0] in_sample,
  output logic                out_valid,
  output logic [RESULT_W-1:0] out_sample,

  input  logic [CMD_W-1:0]    cmd_in,
  output logic [CMD_W-1:0]    cmd_out,
  input  logic [RET_W-1:0]    ret_in,
  output logic [RET_W-1:0]    ret_out,

  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // ===========================================================================
  // Reset, second distribution stage
  // ===========================================================================

  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // ===========================================================================
  // E2: input registers
  // ===========================================================================

  logic                in_valid_q;
  logic [4:0]          in_beat_q;
  logic [2:0]          in_zone_q;
  logic [5:0]          in_frac_q;
  logic                in_first_q;
  logic [SAMPLE_W-1:0] in_sample_q;
  logic [2:0]          part_id_q;

  always_ff @(posedge clk_core) begin
    in_beat_q   <= in_beat;
    in_zone_q   <= in_zone;
    in_frac_q   <= in_frac;
    in_first_q  <= in_first;
    in_sample_q <= in_sample;
    part_id_q   <= part_id;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= in_valid;
  end

  // ===========================================================================
  // Beat select and stage valids
  // ===========================================================================

  // stage_valid[k] marks a beat of this partition between edges Ek and Ek+1.
  logic        take;
  logic [3:0]  slot;
  logic [14:3] stage_valid;

  assign take = in_valid_q && in_beat_q[0] == part_id_q[0];
  assign slot = in_beat_q[4:1];

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[13:3], take};
  end

  // ===========================================================================
  // Command relay and decode
  // ===========================================================================

  logic             cmd_valid_q;
  logic [CMD_W-2:0] cmd_data_q;
  logic [2:0]       cmd_part;
  logic [2:0]       cmd_op;
  logic [40:0]      payload;
  logic             cmd_own;
  logic             cfg_load;
  logic             tgt_write;
  logic             trd_request;
  logic             energy_request;

  always_ff @(posedge clk_core) begin
    cmd_data_q <= cmd_in[CMD_W-2:0];
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      cmd_valid_q <= 1'b0;
    else
      cmd_valid_q <= cmd_in[CMD_W-1];
  end

  assign cmd_out  = {cmd_valid_q, cmd_data_q};
  assign cmd_part = cmd_data_q[46:44];
  assign cmd_op   = cmd_data_q[43:41];
  assign payload  = cmd_data_q[40:0];
  assign cmd_own  = cmd_valid_q && cmd_part == part_id_q;

  assign cfg_load       = cmd_valid_q && cmd_op == OP_CFG;
  assign tgt_write      = cmd_own && cmd_op == OP_TGT;
  assign trd_request    = cmd_own && cmd_op == OP_TRD;
  assign energy_request = cmd_own && (cmd_op == OP_ERC || cmd_op == OP_ERD || cmd_op == OP_SWR || cmd_op == OP_EINIT);

  // ===========================================================================
  // Partition configuration
  // ===========================================================================

  logic [3:0] eshift;
  logic [3:0] kt;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      eshift <= '0;
      kt     <= '0;
    end else if (cfg_load) begin
      eshift <= payload[3:0];
      kt     <= payload[7:4];
    end
  end

  // ===========================================================================
  // Pipeline clock gate
  // ===========================================================================

  logic clk_pipe;
  logic interp_active;
  logic energy_active;
  logic pipe_enable;

  assign pipe_enable = !reset_n || take || (|stage_valid[13:3]) || interp_active || energy_active;

  eq_clkgate u_pipe_gate (
    .clk       (clk_core),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_pipe)
  );

  // ===========================================================================
  // Units
  // ===========================================================================

  logic [HALF-1:0][SAMPLE_W-1:0] window;
  logic [SAMPLE_W-1:0]           pair_sample;
  logic [SAMPLE_W-1:0]           pair_prev;
  logic [HALF-1:0][TAP_W-1:0]    taps;
  logic                          credit;
  logic                          trd_valid;
  logic [TAP_W-1:0]              trd_tap;
  logic                          energy_valid;
  logic [63:0]                   energy_data;
  logic                          energy_done;

  eq_history u_history (
    .clk          (clk_core),
    .clk_pipe     (clk_pipe),
    .take         (take),
    .slot         (slot),
    .first        (in_first_q),
    .sample       (in_sample_q),
    .stage3_valid (stage_valid[3]),
    .stage5_valid (stage_valid[5]),
    .stage6_valid (stage_valid[6]),
    .window       (window),
    .pair_sample  (pair_sample),
    .pair_prev    (pair_prev)
  );

  eq_interp u_interp (
    .clk          (clk_core),
    .clk_pipe     (clk_pipe),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .take         (take),
    .slot         (slot),
    .zone         (in_zone_q),
    .frac         (in_frac_q),
    .stage3_valid (stage_valid[3]),
    .taps         (taps),
    .kt           (kt),
    .payload      (payload),
    .tgt_write    (tgt_write),
    .trd_request  (trd_request),
    .credit       (credit),
    .trd_valid    (trd_valid),
    .trd_tap      (trd_tap),
    .active       (interp_active)
  );

  eq_mac u_mac (
    .clk          (clk_core),
    .clk_pipe     (clk_pipe),
    .rst_n        (reset_n),
    .taps         (taps),
    .samples      (window),
    .result_valid (stage_valid[14]),
    .out_valid    (out_valid),
    .out_sample   (out_sample)
  );

  eq_energy u_energy (
    .clk           (clk_core),
    .clk_pipe      (clk_pipe),
    .rst_n         (reset_n),
    .eshift        (eshift),
    .slot          (slot),
    .zone          (in_zone_q),
    .stage7_valid  (stage_valid[7]),
    .stage8_valid  (stage_valid[8]),
    .stage9_valid  (stage_valid[9]),
    .stage10_valid (stage_valid[10]),
    .sample        (pair_sample),
    .prev_sample   (pair_prev),
    .op_request    (energy_request),
    .op            (cmd_op),
    .payload       (payload),
    .read_valid    (energy_valid),
    .read_data     (energy_data),
    .write_done    (energy_done),
    .active        (energy_active)
  );

  // ===========================================================================
  // Return chain
  // ===========================================================================

  // Returns from the east pass first. A local return waits in its hold
  // register for a cycle in which none arrives. An energy credit reports an
  // SWR or EINIT done, so that the engine can send the next energy command.
  logic             ret_valid_q;
  logic [RET_W-2:0] ret_data_q;
  logic             local_read;
  logic [63:0]      local_data;
  logic             read_pending;
  logic [63:0]      read_hold;
  logic             credit_pending;
  logic             energy_pending;
  logic             insert_read;
  logic             insert_credit;
  logic             insert_energy;
  logic             ret_out_valid;
  logic [RET_W-2:0] ret_out_data;

  assign local_read    = energy_valid || trd_valid;
  assign local_data    = energy_valid ? energy_data : 64'(signed'(trd_tap));
  assign insert_read   = !ret_valid_q && read_pending;
  assign insert_credit = !ret_valid_q && !read_pending && credit_pending;
  assign insert_energy = !ret_valid_q && !read_pending && !credit_pending && energy_pending;

  always_ff @(posedge clk_core) begin
    ret_data_q <= ret_in[RET_W-2:0];
    if (local_read)
      read_hold <= local_data;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      ret_valid_q    <= 1'b0;
      read_pending   <= 1'b0;
      credit_pending <= 1'b0;
      energy_pending <= 1'b0;
      ret_out_valid  <= 1'b0;
      ret_out_data   <= '0;
    end else begin
      ret_valid_q    <= ret_in[RET_W-1];
      read_pending   <= local_read || (read_pending && !insert_read);
      credit_pending <= credit || (credit_pending && !insert_credit);
      energy_pending <= energy_done || (energy_pending && !insert_energy);
      ret_out_valid  <= ret_valid_q || read_pending || credit_pending || energy_pending;
      if (ret_valid_q)
        ret_out_data <= ret_data_q;
      else if (insert_read)
        ret_out_data <= {1'b0, read_hold};
      else if (insert_credit)
        ret_out_data <= {1'b1, 61'd0, part_id_q};
      else if (insert_energy)
        ret_out_data <= {1'b1, 60'd0, 1'b1, part_id_q};
      else
        ret_out_data <= '0;
    end
  end

  assign ret_out = {ret_out_valid, ret_out_data};

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains are stitched after placement. test_mode has no use inside the
  // partition, and scan_en reaches only the clock-gate test pins.
  assign scan_out = '0;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The checks start once the reset has been low at two edges in a row,
  // because gate simulation starts every flop at a random value, and a
  // random reset stage can look like a one-edge reset of this unit alone.
  logic reset_held = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_held <= !reset_n;
    if (!reset_n && reset_held)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (reset_n && reset_seen) begin
      assert (!(take && stage_valid[3]));
      assert (!(energy_valid && trd_valid));
      assert (!(local_read && read_pending && !insert_read));
      assert (!(credit && credit_pending && !insert_credit));
      assert (!(energy_done && energy_pending && !insert_energy));
      assert (!(ret_valid_q && (insert_read || insert_credit || insert_energy)));
    end
  end

endmodule
