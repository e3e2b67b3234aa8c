// ===========================================================================
// eq_regs.sv : APB4 register file
// ===========================================================================

module eq_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // APB4 slave
  input  logic [11:0]       apb_addr,
  input  logic              apb_sel,
  input  logic              apb_enable,
  input  logic              apb_write,
  input  logic [31:0]       apb_wdata,
  input  logic [3:0]        apb_strb,
  output logic [31:0]       apb_rdata,
  output logic              apb_ready,
  output logic              apb_slverr,
  output logic              apb_irq,

  // Shadowed configuration as written
  output logic              update_en,
  output logic              load_pass,
  output logic [3:0]        eshift,
  output logic [3:0]        kt,
  output logic [3:0]        ks,
  output logic [23:0]       emin,
  output logic [15:0]       woffset,
  output logic [15:0]       wslope,
  output logic [10:0]       wload,
  output logic [13:0]       sstart,
  output logic [6:0][15:0]  zone_start,
  output logic [6:0][11:0]  frac_step,
  output logic [15:0][13:0] proto0,
  output logic [15:0][13:0] proto1,

  // Shadow load request
  output logic              apply_start,
  input  logic              apply_pending,

  // Indirect access
  output logic              ind_start,
  output logic [19:0]       ind_cmd,
  output logic [13:0]       ind_wdata,
  input  logic              ind_done,
  input  logic              ind_error,
  input  logic [63:0]       ind_result,

  // Core status
  input  logic              pass_busy,
  input  logic              core_reset,
  input  logic              pass_done,
  input  logic [15:0]       pass_cycles_in,
  input  logic [10:0]       skip_count_in,
  input  logic              overrun
);

  // =========================================================================
  // Register map (word offsets)
  // =========================================================================

  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_CTRL        = 10'h001;
  localparam logic [9:0]  WORD_STATUS      = 10'h002;
  localparam logic [9:0]  WORD_IRQ_ENABLE  = 10'h003;
  localparam logic [9:0]  WORD_APPLY       = 10'h004;
  localparam logic [9:0]  WORD_PASS_CYCLES = 10'h005;
  localparam logic [9:0]  WORD_SKIP_COUNT  = 10'h006;
  localparam logic [9:0]  WORD_ESHIFT      = 10'h008;
  localparam logic [9:0]  WORD_KT          = 10'h009;
  localparam logic [9:0]  WORD_KS          = 10'h00A;
  localparam logic [9:0]  WORD_EMIN        = 10'h00B;
  localparam logic [9:0]  WORD_WOFFSET     = 10'h00C;
  localparam logic [9:0]  WORD_WSLOPE      = 10'h00D;
  localparam logic [9:0]  WORD_WLOAD       = 10'h00E;
  localparam logic [9:0]  WORD_SSTART      = 10'h00F;
  localparam logic [6:0]  GROUP_ZSTART     = 7'h02;
  localparam logic [6:0]  GROUP_FSTEP      = 7'h03;
  localparam logic [5:0]  GROUP_PROTO0     = 6'h02;
  localparam logic [5:0]  GROUP_PROTO1     = 6'h03;
  localparam logic [9:0]  WORD_IND_CMD     = 10'h040;
  localparam logic [9:0]  WORD_IND_WDATA   = 10'h041;
  localparam logic [9:0]  WORD_IND_RDATA0  = 10'h042;
  localparam logic [9:0]  WORD_IND_RDATA1  = 10'h043;

  localparam logic [31:0] ID_VALUE         = 32'h5E0A_0100;
  localparam logic [19:0] IND_CMD_FIELDS   = 20'hF7F73;
  localparam logic [1:0]  OP_UNUSED        = 2'd3;
  localparam logic [1:0]  OP_TAP_WR        = 2'd1;

  // =========================================================================
  // Data reset
  // =========================================================================

  // Data that the core may be copying keeps its value for one edge after an
  // APB reset asserts. The core sees the reset through its synchronizer by
  // then and no longer loads from these registers.
  logic rst_late_n;
  logic data_rst_n;

  always_ff @(posedge clk) begin
    rst_late_n <= rst_n;
  end

  assign data_rst_n = rst_n || rst_late_n;

  // =========================================================================
  // Decode
  // =========================================================================

  logic [9:0]  word;
  logic [2:0]  entry;
  logic [3:0]  proto_index;
  logic        setup;
  logic        hit_zone_start;
  logic        hit_frac_step;
  logic        hit_proto0;
  logic        hit_proto1;
  logic        mapped;
  logic        read_only;
  logic        shadowed;
  logic        write_error;
  logic        access_error;
  logic        write_ok;
  logic        ind_wait;

  assign word        = apb_addr[11:2];
  assign entry       = word[2:0];
  assign proto_index = word[3:0];
  // rst_n also blocks the bank, whose own reset starts one edge late
  assign setup       = apb_sel && !apb_enable && !ind_wait && rst_n;

  assign hit_zone_start = word[9:3] == GROUP_ZSTART && entry != 3'd7;
  assign hit_frac_step  = word[9:3] == GROUP_FSTEP  && entry != 3'd7;
  assign hit_proto0     = word[9:4] == GROUP_PROTO0;
  assign hit_proto1     = word[9:4] == GROUP_PROTO1;

  assign shadowed = word == WORD_CTRL    || word == WORD_ESHIFT  || word == WORD_KT
                 || word == WORD_KS      || word == WORD_EMIN    || word == WORD_WOFFSET
                 || word == WORD_WSLOPE  || word == WORD_WLOAD   || word == WORD_SSTART
                 || hit_zone_start       || hit_frac_step        || hit_proto0
                 || hit_proto1;

  assign read_only = word == WORD_ID         || word == WORD_PASS_CYCLES
                  || word == WORD_SKIP_COUNT || word == WORD_IND_RDATA0
                  || word == WORD_IND_RDATA1;

  assign mapped = shadowed || read_only
               || word == WORD_STATUS  || word == WORD_IRQ_ENABLE || word == WORD_APPLY
               || word == WORD_IND_CMD || word == WORD_IND_WDATA;

  // Access rules
  always_comb begin
    write_error = !mapped || read_only;
    if ((shadowed || word == WORD_APPLY) && apply_pending) begin
      write_error = 1'b1;
    end
    if ((word == WORD_APPLY || word == WORD_IND_CMD) && (core_reset || !apb_strb[0])) begin
      write_error = 1'b1;
    end
    if (word == WORD_IND_CMD && apb_wdata[1:0] == OP_UNUSED) begin
      write_error = 1'b1;
    end
  end

  assign access_error = apb_write ? write_error : !mapped;
  assign write_ok     = setup && apb_write && !write_error;

  // =========================================================================
  // Stored values
  // =========================================================================

  logic [31:0] stored_value;
  logic [31:0] read_value;
  logic        done_flag;
  logic        overrun_flag;
  logic [1:0]  irq_enable;
  logic [15:0] pass_cycles;
  logic [10:0] skip_count;
  logic [63:0] ind_rdata;

  always_comb begin
    stored_value = '0;
    case (word)
      WORD_ID:          stored_value = ID_VALUE;
      WORD_CTRL:        stored_value = 32'({load_pass, update_en});
      WORD_STATUS:      stored_value = 32'({core_reset, overrun_flag, done_flag, pass_busy, apply_pending});
      WORD_IRQ_ENABLE:  stored_value = 32'({irq_enable, 2'b00});
      WORD_PASS_CYCLES: stored_value = 32'(pass_cycles);
      WORD_SKIP_COUNT:  stored_value = 32'(skip_count);
      WORD_ESHIFT:      stored_value = 32'(eshift);
      WORD_KT:          stored_value = 32'(kt);
      WORD_KS:          stored_value = 32'(ks);
      WORD_EMIN:        stored_value = 32'(emin);
      WORD_WOFFSET:     stored_value = 32'(woffset);
      WORD_WSLOPE:      stored_value = 32'(wslope);
      WORD_WLOAD:       stored_value = 32'(wload);
      WORD_SSTART:      stored_value = 32'(sstart);
      WORD_IND_CMD:     stored_value = 32'(ind_cmd);
      WORD_IND_WDATA:   stored_value = 32'(ind_wdata);
      WORD_IND_RDATA0:  stored_value = ind_rdata[31:0];
      WORD_IND_RDATA1:  stored_value = ind_rdata[63:32];
      default: begin
        if (hit_zone_start) begin
          stored_value = 32'(zone_start[entry]);
        end
        if (hit_frac_step) begin
          stored_value = 32'(frac_step[entry]);
        end
        if (hit_proto0) begin
          stored_value = 32'(proto0[proto_index]);
        end
        if (hit_proto1) begin
          stored_value = 32'(proto1[proto_index]);
        end
      end
    endcase
  end

  // IND_CMD keeps its bytes for partial writes but reads as zero
  assign read_value  = (word == WORD_IND_CMD) ? 32'd0 : stored_value;

  // =========================================================================
  // Configuration fields (a clock gate for each byte lane)
  // =========================================================================

  // A field loads the APB write data through its own gates, so that no
  // configuration flop feeds back to its own input. With one gate for the
  // whole bank, each flop held its value through a select from its own
  // output, and each of those paths needed its own hold delay against the
  // 300 ps hold uncertainty of clk_apb (about 10,000 delay cells in the
  // top's first clock tree run).
  logic [1:0] ctrl_value;

  assign {load_pass, update_en} = ctrl_value;

  eq_reg_field #(.WIDTH(2)) u_ctrl (
    .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
    .write (write_ok && word == WORD_CTRL), .strb (apb_strb), .wdata (apb_wdata),
    .value (ctrl_value)
  );

  eq_reg_field #(.WIDTH(4)) u_eshift (
    .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
    .write (write_ok && word == WORD_ESHIFT), .strb (apb_strb), .wdata (apb_wdata),
    .value (eshift)
  );

  eq_reg_field #(.WIDTH(4)) u_kt (
    .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
    .write (write_ok && word == WORD_KT), .strb (apb_strb), .wdata (apb_wdata),
    .value (kt)
  );

  eq_reg_field #(.WIDTH(4)) u_ks (
    .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
    .write (write_ok && word == WORD_KS), .strb (apb_strb), .wdata (apb_wdata),
    .value (ks)
  );

  eq_reg_field #(.WIDTH(24)) u_emin (
    .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
    .write (write_ok && word == WORD_EMIN), .strb (apb_strb), .wdata (apb_wdata),
    .value (emin)
  );

  eq_reg_field #(.WIDTH(16)) u_woffset (
    .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
    .write (write_ok && word == WORD_WOFFSET), .strb (apb_strb), .wdata (apb_wdata),
    .value (woffset)
  );

  eq_reg_field #(.WIDTH(16)) u_wslope (
    .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
    .write (write_ok && word == WORD_WSLOPE), .strb (apb_strb), .wdata (apb_wdata),
    .value (wslope)
  );

  eq_reg_field #(.WIDTH(11)) u_wload (
    .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
    .write (write_ok && word == WORD_WLOAD), .strb (apb_strb), .wdata (apb_wdata),
    .value (wload)
  );

  eq_reg_field #(.WIDTH(14)) u_sstart (
    .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
    .write (write_ok && word == WORD_SSTART), .strb (apb_strb), .wdata (apb_wdata),
    .value (sstart)
  );

  eq_reg_field #(.WIDTH(20), .MASK(IND_CMD_FIELDS)) u_ind_cmd (
    .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
    .write (write_ok && word == WORD_IND_CMD), .strb (apb_strb), .wdata (apb_wdata),
    .value (ind_cmd)
  );

  eq_reg_field #(.WIDTH(14)) u_ind_wdata (
    .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
    .write (write_ok && word == WORD_IND_WDATA), .strb (apb_strb), .wdata (apb_wdata),
    .value (ind_wdata)
  );

  for (genvar i = 0; i < 7; i++) begin : gen_zone
    eq_reg_field #(.WIDTH(16)) u_zone_start (
      .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
      .write (write_ok && hit_zone_start && entry == 3'(i)), .strb (apb_strb), .wdata (apb_wdata),
      .value (zone_start[i])
    );

    eq_reg_field #(.WIDTH(12)) u_frac_step (
      .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
      .write (write_ok && hit_frac_step && entry == 3'(i)), .strb (apb_strb), .wdata (apb_wdata),
      .value (frac_step[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : gen_proto
    eq_reg_field #(.WIDTH(14)) u_proto0 (
      .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
      .write (write_ok && hit_proto0 && proto_index == 4'(i)), .strb (apb_strb), .wdata (apb_wdata),
      .value (proto0[i])
    );

    eq_reg_field #(.WIDTH(14)) u_proto1 (
      .clk (clk), .rst_n (data_rst_n), .scan_en (scan_en),
      .write (write_ok && hit_proto1 && proto_index == 4'(i)), .strb (apb_strb), .wdata (apb_wdata),
      .value (proto1[i])
    );
  end

  // =========================================================================
  // Status, interrupt and results
  // =========================================================================

  logic [1:0]  ind_op;
  logic        done_next;
  logic        overrun_next;
  logic [1:0]  irq_enable_next;
  logic        status_write;

  assign status_write = write_ok && word == WORD_STATUS && apb_strb[0];

  // A clear in the cycle of a new event leaves the flag set
  assign done_next    = pass_done || (done_flag && !(status_write && apb_wdata[2]));
  assign overrun_next = overrun   || (overrun_flag && !(status_write && apb_wdata[3]));

  assign irq_enable_next = (write_ok && word == WORD_IRQ_ENABLE && apb_strb[0])
                         ? apb_wdata[3:2] : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_flag    <= 1'b0;
      overrun_flag <= 1'b0;
      irq_enable   <= '0;
      apb_irq      <= 1'b0;
      ind_op       <= '0;
    end else begin
      done_flag    <= done_next;
      overrun_flag <= overrun_next;
      irq_enable   <= irq_enable_next;
      apb_irq      <= |({overrun_next, done_next} & irq_enable_next);
      if (ind_start) begin
        ind_op <= apb_wdata[1:0];
      end
    end
  end

  // The pass figures and the indirect results load through clock gates, for
  // the same reason as the configuration fields.
  logic pass_clk;
  logic result_clk;

  eq_clkgate u_pass_gate (
    .clk       (clk),
    .enable    (pass_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      pass_cycles <= '0;
      skip_count  <= '0;
    end else begin
      pass_cycles <= pass_cycles_in;
      skip_count  <= skip_count_in;
    end
  end

  eq_clkgate u_result_gate (
    .clk       (clk),
    .enable    ((ind_done && ind_op != OP_TAP_WR) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      ind_rdata <= '0;
    end else begin
      ind_rdata <= ind_result;
    end
  end

  // =========================================================================
  // Transfer response
  // =========================================================================

  // Every access answers in its first access cycle, except an accepted
  // IND_CMD, which holds apb_ready low until the core is done or resets.
  assign apply_start = write_ok && word == WORD_APPLY && apb_wdata[0];
  assign ind_start   = write_ok && word == WORD_IND_CMD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
      ind_wait   <= 1'b0;
    end else begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
      if (ind_start) begin
        ind_wait <= 1'b1;
      end else if (setup) begin
        apb_ready  <= 1'b1;
        apb_slverr <= access_error;
        apb_rdata  <= (apb_write || access_error) ? 32'd0 : read_value;
      end
      if (ind_wait && (ind_done || ind_error)) begin
        ind_wait   <= 1'b0;
        apb_ready  <= 1'b1;
        apb_slverr <= ind_error;
      end
    end
  end

endmodule
