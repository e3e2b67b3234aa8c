// ===========================================================================
// eq_stream_ctl.sv : beat counter, stream tag and output valid
// ===========================================================================

module eq_stream_ctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [8:0] zone_frac_in,
  input  logic       line_start_in,
  output logic       period_end_out,
  output logic       tag_valid,
  output logic [4:0] tag_beat,
  output logic [2:0] tag_zone,
  output logic [5:0] tag_frac,
  output logic       tag_first,
  output logic       out_valid
);

  localparam int          VALID_DELAY = 15;
  localparam logic [4:0]  LAST_BEAT   = 5'd31;
  localparam logic [8:0]  ZONE_FAR    = {3'd7, 6'd0};

  // =========================================================================
  // Depth-zone interface
  // =========================================================================

  logic [8:0] zone_frac_q;
  logic       line_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone_frac_q  <= ZONE_FAR;
      line_start_q <= 1'b0;
    end else begin
      zone_frac_q  <= zone_frac_in;
      line_start_q <= line_start_in;
    end
  end

  // =========================================================================
  // Beat counter and period state
  // =========================================================================

  // After reset every zone start reads zero, so period 0 lies in zone 7.
  logic [4:0] beat;
  logic [2:0] zone;
  logic [5:0] frac;
  logic       first;
  logic       period_end;

  assign period_end = in_valid && beat == LAST_BEAT && !line_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat           <= '0;
      {zone, frac}   <= ZONE_FAR;
      first          <= 1'b1;
      period_end_out <= 1'b0;
    end else begin
      period_end_out <= period_end;

      // Line start overrides a beat in the same cycle
      if (line_start_q) begin
        beat         <= '0;
        {zone, frac} <= zone_frac_q;
        first        <= 1'b1;
      end else if (in_valid) begin
        beat <= beat + 5'd1;
        if (period_end) begin
          {zone, frac} <= zone_frac_q;
          first        <= 1'b0;
        end
      end
    end
  end

  // =========================================================================
  // Stream tag (E1)
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_beat  <= beat;
    tag_zone  <= zone;
    tag_frac  <= frac;
    tag_first <= first;
  end

  // =========================================================================
  // Output valid (E16)
  // =========================================================================

  logic [VALID_DELAY-1:0] valid_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[VALID_DELAY-2:0], tag_valid};
    end
  end

  assign out_valid = valid_line[VALID_DELAY-1];

endmodule
