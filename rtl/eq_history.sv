// ===========================================================================
// eq_history.sv : sample history and 16-sample window
// ===========================================================================

module eq_history
  import eq_pkg::*;
(
  input  logic                          clk,
  input  logic                          clk_pipe,

  // Stream tag at the partition input register
  input  logic                          take,
  input  logic [3:0]                    slot,
  input  logic                          first,
  input  logic [SAMPLE_W-1:0]           sample,
  input  logic                          stage3_valid,
  input  logic                          stage5_valid,
  input  logic                          stage6_valid,

  // Window, older half in stage 6 and newer half in stage 7
  output logic [HALF-1:0][SAMPLE_W-1:0] window,

  // Sample pair for the energy terms, stage 6
  output logic [SAMPLE_W-1:0]           pair_sample,
  output logic [SAMPLE_W-1:0]           pair_prev
);

  localparam int WORD_W = HALF * SAMPLE_W;
  localparam int KEEP_W = (HALF - 1) * SAMPLE_W;
  localparam int RAM_W  = 138;

  // ===========================================================================
  // Tag delay
  // ===========================================================================

  logic [3:0]          slot3;
  logic [3:0]          slot4;
  logic [3:0]          slot5;
  logic [3:0]          slot6;
  logic                first3;
  logic                first4;
  logic                first5;
  logic [SAMPLE_W-1:0] sample3;
  logic [SAMPLE_W-1:0] sample4;
  logic [SAMPLE_W-1:0] sample5;

  always_ff @(posedge clk_pipe) begin
    slot3   <= slot;
    slot4   <= slot3;
    slot5   <= slot4;
    slot6   <= slot5;
    first3  <= first;
    first4  <= first3;
    first5  <= first4;
    sample3 <= sample;
    sample4 <= sample3;
    sample5 <= sample4;
  end

  // ===========================================================================
  // History memory
  // ===========================================================================

  // Word 1 (x[n-7] to x[n-14]) is read at E3 and word 0 (x[n] to x[n-6]) at
  // E4. Both are rewritten at E6 and E7.
  logic                rd_en;
  logic [4:0]          rd_addr;
  logic [RAM_W-1:0]    rd_data;
  logic                wr_en;
  logic [4:0]          wr_addr;
  logic [RAM_W-1:0]    wr_data;
  logic [WORD_W-1:0]   read_word;
  logic [WORD_W-1:0]   window_next;
  logic [WORD_W-1:0]   staged;
  logic [SAMPLE_W-1:0] oldest_kept;

  assign rd_en   = take || stage3_valid;
  assign rd_addr = take ? {slot, 1'b1} : {slot3, 1'b0};

  assign oldest_kept = first5 ? '0 : read_word[WORD_W-1-SAMPLE_W -: SAMPLE_W];

  assign wr_en   = stage5_valid || stage6_valid;
  assign wr_addr = stage5_valid ? {slot5, 1'b1} : {slot6, 1'b0};
  assign wr_data = stage5_valid ? RAM_W'({staged[KEEP_W-1:0], oldest_kept}) : RAM_W'(staged[KEEP_W-1:0]);

  eq_hist_ram u_ram (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // ===========================================================================
  // Window
  // ===========================================================================

  // The line-start flag clears every stored sample, so the first period sees
  // only its own new sample.
  always_comb begin
    if (stage5_valid)
      window_next = {first5 ? KEEP_W'(0) : read_word[KEEP_W-1:0], sample5};
    else
      window_next = first4 ? '0 : read_word;
  end

  always_ff @(posedge clk_pipe) begin
    read_word <= rd_data[WORD_W-1:0];
    staged    <= window_next;
    window    <= staged;
  end

  assign pair_sample = staged[SAMPLE_W-1:0];
  assign pair_prev   = staged[2*SAMPLE_W-1:SAMPLE_W];

endmodule
