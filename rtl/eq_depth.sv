// ===========================================================================
// eq_depth.sv : depth counter, zone and fraction per period
// ===========================================================================

module eq_depth (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             line_strobe,
  input  logic [6:0][15:0] zone_start,
  input  logic [6:0][11:0] frac_step,
  input  logic             period_end_in,
  output logic [8:0]       zone_frac_out,
  output logic             line_start_out
);

  localparam logic [15:0] DEPTH_MAX   = 16'hFFFF;
  localparam logic [11:0] ACC_MAX     = 12'hFFF;
  localparam logic [2:0]  ZONE_LAST   = 3'd7;
  localparam logic [2:0]  STALE_HOLD  = 3'd7;

  // =========================================================================
  // Input registers
  // =========================================================================

  logic line_strobe_q;
  logic period_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_strobe_q <= 1'b0;
      period_end_q  <= 1'b0;
    end else begin
      line_strobe_q <= line_strobe;
      period_end_q  <= period_end_in;
    end
  end

  // =========================================================================
  // Period issue
  // =========================================================================

  // A line start issues period 0 and, one cycle later, period 1. Period ends
  // of the old line can still arrive for seven cycles after the line start,
  // so they are dropped while stale_count runs. Reset issues period 1 only,
  // since the stream controller resets into period 0 by itself.
  logic [15:0] depth;
  logic [2:0]  stale_count;
  logic        issue_next;
  logic        period_issue;
  logic        issue_line;

  assign period_issue = line_strobe_q || issue_next || (period_end_q && stale_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth       <= '0;
      stale_count <= '0;
      issue_next  <= 1'b1;
      issue_line  <= 1'b0;
    end else begin
      issue_next <= line_strobe_q;
      issue_line <= line_strobe_q;
      if (line_strobe_q) begin
        depth       <= '0;
        stale_count <= STALE_HOLD;
      end else begin
        if (stale_count != '0) begin
          stale_count <= stale_count - 3'd1;
        end
        if (period_issue && depth != DEPTH_MAX) begin
          depth <= depth + 16'd1;
        end
      end
    end
  end

  // =========================================================================
  // Zone pipeline
  // =========================================================================

  // The stage count is part of the line-start timing. Five edges here and
  // two in the stream controller put a new line on the beat sampled eight
  // edges after the strobe, so a stage added here must be taken out there.

  logic             issue_q;
  logic             compare_valid;
  logic             compare_line;
  logic [6:0]       above;
  logic [6:0][11:0] step_table;
  logic [2:0]       zone_count;
  logic             zone_valid;
  logic             zone_line;
  logic [2:0]       zone;
  logic [11:0]      step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q       <= 1'b0;
      compare_valid <= 1'b0;
      zone_valid    <= 1'b0;
    end else begin
      issue_q       <= period_issue;
      compare_valid <= issue_q;
      zone_valid    <= compare_valid;
    end
  end

  // The step table is taken at the edge of the zone start compares, so that
  // a shadow load between the compare and the step lookup cannot give a
  // period the zone of one layout and the step of the other.
  always_ff @(posedge clk) begin
    compare_line <= issue_line;
    step_table   <= frac_step;
    for (int k = 0; k < 7; k++) begin
      above[k] <= depth >= zone_start[k];
    end
  end

  // Zone is the count of starts passed
  assign zone_count = 3'(above[0]) + 3'(above[1]) + 3'(above[2]) + 3'(above[3])
                    + 3'(above[4]) + 3'(above[5]) + 3'(above[6]);

  always_ff @(posedge clk) begin
    zone_line <= compare_line;
    zone      <= zone_count;
    step      <= (zone_count == ZONE_LAST) ? 12'd0 : step_table[zone_count];
  end

  // =========================================================================
  // Fraction accumulator
  // =========================================================================

  logic [2:0]  zone_prev;
  logic [11:0] acc;
  logic [12:0] acc_sum;
  logic        acc_valid;
  logic        acc_line;

  assign acc_sum = {1'b0, acc} + {1'b0, step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone_prev <= ZONE_LAST;
      acc       <= '0;
      acc_valid <= 1'b0;
      acc_line  <= 1'b0;
    end else begin
      acc_valid <= zone_valid;
      acc_line  <= zone_valid && zone_line;
      if (zone_valid) begin
        zone_prev <= zone;
        if (zone_line || zone != zone_prev) begin
          acc <= '0;
        end else begin
          acc <= acc_sum[12] ? ACC_MAX : acc_sum[11:0];
        end
      end
    end
  end

  // =========================================================================
  // Output registers
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone_frac_out  <= {ZONE_LAST, 6'd0};
      line_start_out <= 1'b0;
    end else begin
      line_start_out <= acc_line;
      if (acc_valid) begin
        zone_frac_out <= {zone_prev, (zone_prev == ZONE_LAST) ? 6'd0 : acc[11:6]};
      end
    end
  end

endmodule
