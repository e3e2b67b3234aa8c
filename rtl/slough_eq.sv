// ===========================================================================
// slough_eq.sv : equalizer top with eight partitions
// ===========================================================================

module slough_eq
  import eq_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,

  // Sample stream
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data,

  // Strobes
  input  logic        line_strobe,
  input  logic        frame_strobe,

  // APB4
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  input  logic [2:0]  apb_prot,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  // Scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_apb_in,
  output logic        scan_apb_out
);

  // =========================================================================
  // Resets
  // =========================================================================

  // The partitions register rst_n once more, so they leave reset at the same
  // edge as the top's flops behind the second stage. The stream output
  // registers take a second stage of their own beside them (eq_stream_io).
  logic core_rst_sync_n;
  logic core_rst_stage1_n;
  logic core_rst_n;
  logic apb_rst_n;

  eq_rst_sync u_core_rst_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_rst_stage1_n <= core_rst_sync_n;
    core_rst_n        <= core_rst_stage1_n;
  end

  eq_rst_sync u_apb_rst_sync (
    .clk        (clk_apb),
    .rst_n      (rst_apb_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // =========================================================================
  // Register file and clock crossing
  // =========================================================================

  logic              apb_update_en;
  logic              apb_load_pass;
  logic [3:0]        apb_eshift;
  logic [3:0]        apb_kt;
  logic [3:0]        apb_ks;
  logic [23:0]       apb_emin;
  logic [15:0]       apb_woffset;
  logic [15:0]       apb_wslope;
  logic [10:0]       apb_wload;
  logic [13:0]       apb_sstart;
  logic [6:0][15:0]  apb_zone_start;
  logic [6:0][11:0]  apb_frac_step;
  logic [15:0][13:0] apb_proto0;
  logic [15:0][13:0] apb_proto1;

  logic              update_en;
  logic              load_pass;
  logic [3:0]        eshift;
  logic [3:0]        kt;
  logic [3:0]        ks;
  logic [23:0]       emin;
  logic [15:0]       woffset;
  logic [15:0]       wslope;
  logic [10:0]       wload;
  logic [13:0]       sstart;
  logic [6:0][15:0]  zone_start;
  logic [6:0][11:0]  frac_step;
  logic [15:0][13:0] proto0;
  logic [15:0][13:0] proto1;

  logic              apply_start;
  logic              apply_pending;
  logic              ind_start;
  logic [19:0]       ind_cmd;
  logic [13:0]       ind_wdata;
  logic              ind_done;
  logic              ind_error;
  logic [63:0]       ind_result;
  logic              pass_busy_apb;
  logic              core_reset_apb;
  logic              pass_done_apb;
  logic [15:0]       pass_cycles_apb;
  logic [10:0]       skip_count_apb;
  logic              overrun_apb;

  logic              apply_ready;
  logic              apply_load;
  logic              ind_valid;
  logic [1:0]        ind_op;
  logic [2:0]        ind_part;
  logic [3:0]        ind_slot;
  logic [2:0]        ind_zone;
  logic [3:0]        ind_tap;
  logic [13:0]       ind_value;
  logic              ind_finish;
  logic [63:0]       ind_rdata;
  logic              pass_busy;
  logic              pass_last;
  logic [15:0]       pass_cycles;
  logic [10:0]       skip_count;
  logic              overrun;

  eq_regs u_regs (
    .clk            (clk_apb),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_strb       (apb_strb),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .apb_irq        (apb_irq),
    .update_en      (apb_update_en),
    .load_pass      (apb_load_pass),
    .eshift         (apb_eshift),
    .kt             (apb_kt),
    .ks             (apb_ks),
    .emin           (apb_emin),
    .woffset        (apb_woffset),
    .wslope         (apb_wslope),
    .wload          (apb_wload),
    .sstart         (apb_sstart),
    .zone_start     (apb_zone_start),
    .frac_step      (apb_frac_step),
    .proto0         (apb_proto0),
    .proto1         (apb_proto1),
    .apply_start    (apply_start),
    .apply_pending  (apply_pending),
    .ind_start      (ind_start),
    .ind_cmd        (ind_cmd),
    .ind_wdata      (ind_wdata),
    .ind_done       (ind_done),
    .ind_error      (ind_error),
    .ind_result     (ind_result),
    .pass_busy      (pass_busy_apb),
    .core_reset     (core_reset_apb),
    .pass_done      (pass_done_apb),
    .pass_cycles_in (pass_cycles_apb),
    .skip_count_in  (skip_count_apb),
    .overrun        (overrun_apb)
  );

  eq_cfg_sync u_cfg_sync (
    .clk_apb         (clk_apb),
    .apb_rst_n       (apb_rst_n),
    .apply_start     (apply_start),
    .apply_pending   (apply_pending),
    .ind_start       (ind_start),
    .ind_cmd         (ind_cmd),
    .ind_wdata       (ind_wdata),
    .ind_done        (ind_done),
    .ind_error       (ind_error),
    .ind_result      (ind_result),
    .pass_busy_apb   (pass_busy_apb),
    .core_reset_apb  (core_reset_apb),
    .pass_done_apb   (pass_done_apb),
    .pass_cycles_apb (pass_cycles_apb),
    .skip_count_apb  (skip_count_apb),
    .overrun_apb     (overrun_apb),
    .apb_update_en   (apb_update_en),
    .apb_load_pass   (apb_load_pass),
    .apb_eshift      (apb_eshift),
    .apb_kt          (apb_kt),
    .apb_ks          (apb_ks),
    .apb_emin        (apb_emin),
    .apb_woffset     (apb_woffset),
    .apb_wslope      (apb_wslope),
    .apb_wload       (apb_wload),
    .apb_sstart      (apb_sstart),
    .apb_zone_start  (apb_zone_start),
    .apb_frac_step   (apb_frac_step),
    .apb_proto0      (apb_proto0),
    .apb_proto1      (apb_proto1),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .apply_ready     (apply_ready),
    .apply_load      (apply_load),
    .ind_valid       (ind_valid),
    .ind_op          (ind_op),
    .ind_part        (ind_part),
    .ind_slot        (ind_slot),
    .ind_zone        (ind_zone),
    .ind_tap         (ind_tap),
    .ind_value       (ind_value),
    .ind_finish      (ind_finish),
    .ind_rdata       (ind_rdata),
    .pass_busy       (pass_busy),
    .pass_last       (pass_last),
    .pass_cycles     (pass_cycles),
    .skip_count      (skip_count),
    .overrun         (overrun),
    .update_en       (update_en),
    .load_pass       (load_pass),
    .eshift          (eshift),
    .kt              (kt),
    .ks              (ks),
    .emin            (emin),
    .woffset         (woffset),
    .wslope          (wslope),
    .wload           (wload),
    .sstart          (sstart),
    .zone_start      (zone_start),
    .frac_step       (frac_step),
    .proto0          (proto0),
    .proto1          (proto1)
  );

  // =========================================================================
  // Depth-zone timing and stream controller
  // =========================================================================

  logic [8:0] zone_frac;
  logic       line_start;
  logic       period_end;
  logic       tag_valid;
  logic [4:0] tag_beat;
  logic [2:0] tag_zone;
  logic [5:0] tag_frac;
  logic       tag_first;

  eq_depth u_depth (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .line_strobe    (line_strobe),
    .zone_start     (zone_start),
    .frac_step      (frac_step),
    .period_end_in  (period_end),
    .zone_frac_out  (zone_frac),
    .line_start_out (line_start)
  );

  eq_stream_ctl u_stream_ctl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid),
    .zone_frac_in   (zone_frac),
    .line_start_in  (line_start),
    .period_end_out (period_end),
    .tag_valid      (tag_valid),
    .tag_beat       (tag_beat),
    .tag_zone       (tag_zone),
    .tag_frac       (tag_frac),
    .tag_first      (tag_first),
    .out_valid      (out_valid)
  );

  // =========================================================================
  // Frame-update engine
  // =========================================================================

  logic [PARTS-1:0][CMD_W-1:0] cmd_chain;
  logic [PARTS-1:0][RET_W-1:0] ret_chain;

  eq_update u_update (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .frame_strobe (frame_strobe),
    .update_en    (update_en),
    .load_pass    (load_pass),
    .eshift       (eshift),
    .kt           (kt),
    .ks           (ks),
    .emin         (emin),
    .woffset      (woffset),
    .wslope       (wslope),
    .wload        (wload),
    .sstart       (sstart),
    .proto0       (proto0),
    .proto1       (proto1),
    .apply_ready  (apply_ready),
    .apply_load   (apply_load),
    .ind_valid    (ind_valid),
    .ind_op       (ind_op),
    .ind_part     (ind_part),
    .ind_slot     (ind_slot),
    .ind_zone     (ind_zone),
    .ind_tap      (ind_tap),
    .ind_value    (ind_value),
    .ind_finish   (ind_finish),
    .ind_rdata    (ind_rdata),
    .pass_busy    (pass_busy),
    .pass_last    (pass_last),
    .pass_cycles  (pass_cycles),
    .skip_count   (skip_count),
    .overrun      (overrun),
    .cmd_out      (cmd_chain[0]),
    .ret_in       (ret_chain[0])
  );

  // =========================================================================
  // Stream ports
  // =========================================================================

  logic [PARTS-1:0][SAMPLE_W-1:0] part_sample;
  logic [PARTS-1:0][RESULT_W-1:0] part_result;

  eq_stream_io u_stream_io (
    .clk          (clk_core),
    .rst_stage1_n (core_rst_stage1_n),
    .in_data      (in_data),
    .part_sample  (part_sample),
    .part_result  (part_result),
    .out_data     (out_data)
  );

  // =========================================================================
  // Partitions
  // =========================================================================

  eq_part u_part0 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_stage1_n),
    .part_id    (3'd0),
    .in_valid   (tag_valid),
    .in_beat    (tag_beat),
    .in_zone    (tag_zone),
    .in_frac    (tag_frac),
    .in_first   (tag_first),
    .in_sample  (part_sample[0]),
    .out_valid  (),
    .out_sample (part_result[0]),
    .cmd_in     (cmd_chain[0]),
    .cmd_out    (cmd_chain[1]),
    .ret_in     (ret_chain[1]),
    .ret_out    (ret_chain[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  eq_part u_part1 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_stage1_n),
    .part_id    (3'd1),
    .in_valid   (tag_valid),
    .in_beat    (tag_beat),
    .in_zone    (tag_zone),
    .in_frac    (tag_frac),
    .in_first   (tag_first),
    .in_sample  (part_sample[1]),
    .out_valid  (),
    .out_sample (part_result[1]),
    .cmd_in     (cmd_chain[1]),
    .cmd_out    (cmd_chain[2]),
    .ret_in     (ret_chain[2]),
    .ret_out    (ret_chain[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  eq_part u_part2 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_stage1_n),
    .part_id    (3'd2),
    .in_valid   (tag_valid),
    .in_beat    (tag_beat),
    .in_zone    (tag_zone),
    .in_frac    (tag_frac),
    .in_first   (tag_first),
    .in_sample  (part_sample[2]),
    .out_valid  (),
    .out_sample (part_result[2]),
    .cmd_in     (cmd_chain[2]),
    .cmd_out    (cmd_chain[3]),
    .ret_in     (ret_chain[3]),
    .ret_out    (ret_chain[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  eq_part u_part3 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_stage1_n),
    .part_id    (3'd3),
    .in_valid   (tag_valid),
    .in_beat    (tag_beat),
    .in_zone    (tag_zone),
    .in_frac    (tag_frac),
    .in_first   (tag_first),
    .in_sample  (part_sample[3]),
    .out_valid  (),
    .out_sample (part_result[3]),
    .cmd_in     (cmd_chain[3]),
    .cmd_out    (cmd_chain[4]),
    .ret_in     (ret_chain[4]),
    .ret_out    (ret_chain[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  eq_part u_part4 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_stage1_n),
    .part_id    (3'd4),
    .in_valid   (tag_valid),
    .in_beat    (tag_beat),
    .in_zone    (tag_zone),
    .in_frac    (tag_frac),
    .in_first   (tag_first),
    .in_sample  (part_sample[4]),
    .out_valid  (),
    .out_sample (part_result[4]),
    .cmd_in     (cmd_chain[4]),
    .cmd_out    (cmd_chain[5]),
    .ret_in     (ret_chain[5]),
    .ret_out    (ret_chain[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  eq_part u_part5 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_stage1_n),
    .part_id    (3'd5),
    .in_valid   (tag_valid),
    .in_beat    (tag_beat),
    .in_zone    (tag_zone),
    .in_frac    (tag_frac),
    .in_first   (tag_first),
    .in_sample  (part_sample[5]),
    .out_valid  (),
    .out_sample (part_result[5]),
    .cmd_in     (cmd_chain[5]),
    .cmd_out    (cmd_chain[6]),
    .ret_in     (ret_chain[6]),
    .ret_out    (ret_chain[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  eq_part u_part6 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_stage1_n),
    .part_id    (3'd6),
    .in_valid   (tag_valid),
    .in_beat    (tag_beat),
    .in_zone    (tag_zone),
    .in_frac    (tag_frac),
    .in_first   (tag_first),
    .in_sample  (part_sample[6]),
    .out_valid  (),
    .out_sample (part_result[6]),
    .cmd_in     (cmd_chain[6]),
    .cmd_out    (cmd_chain[7]),
    .ret_in     (ret_chain[7]),
    .ret_out    (ret_chain[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  eq_part u_part7 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_stage1_n),
    .part_id    (3'd7),
    .in_valid   (tag_valid),
    .in_beat    (tag_beat),
    .in_zone    (tag_zone),
    .in_frac    (tag_frac),
    .in_first   (tag_first),
    .in_sample  (part_sample[7]),
    .out_valid  (),
    .out_sample (part_result[7]),
    .cmd_in     (cmd_chain[7]),
    .cmd_out    (),
    .ret_in     ('0),
    .ret_out    (ret_chain[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  // =========================================================================
  // Scan
  // =========================================================================

  // Chains are stitched after placement
  assign scan_out     = '0;
  assign scan_apb_out = 1'b0;

endmodule
