// ===========================================================================
// fourstate_tb.sv : unknown-value check of slough_eq outputs after reset
// ===========================================================================

`timescale 1ns / 1ps

module fourstate_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS  = 10.0;
  localparam real APB_PHASE_NS   = 3.37;
  localparam real RESET_MIN_NS   = 40.0;
  localparam real WATCHDOG_NS    = 2_000_000.0;
  localparam int  APB_TIMEOUT    = 2000;
  localparam int  PASS_TIMEOUT   = 5000;
  localparam int  REPORT_LIMIT   = 10;

  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_APPLY      = 12'h010;
  localparam logic [11:0] ADDR_ESHIFT     = 12'h020;
  localparam logic [11:0] ADDR_KT         = 12'h024;
  localparam logic [11:0] ADDR_KS         = 12'h028;
  localparam logic [11:0] ADDR_EMIN       = 12'h02C;
  localparam logic [11:0] ADDR_WOFFSET    = 12'h030;
  localparam logic [11:0] ADDR_WSLOPE     = 12'h034;
  localparam logic [11:0] ADDR_WLOAD      = 12'h038;
  localparam logic [11:0] ADDR_SSTART     = 12'h03C;
  localparam logic [11:0] ADDR_ZSTART1    = 12'h040;
  localparam logic [11:0] ADDR_FSTEP0     = 12'h060;
  localparam logic [11:0] ADDR_P0_0       = 12'h080;
  localparam logic [11:0] ADDR_P1_0       = 12'h0C0;
  localparam logic [11:0] ADDR_IND_CMD    = 12'h100;
  localparam logic [11:0] ADDR_IND_WDATA  = 12'h104;

  localparam logic [31:0] STATUS_PASS_DONE  = 32'h04;
  localparam logic [31:0] STATUS_OVERRUN    = 32'h08;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h10;

  // =========================================================================
  // Design under test
  // =========================================================================

  // Every input is known from time 0, and the resets start low.
  logic        clk_core     = 1'b0;
  logic        clk_apb      = 1'b0;
  logic        rst_core_n   = 1'b0;
  logic        rst_apb_n    = 1'b0;
  logic        in_valid     = 1'b0;
  logic [47:0] in_data      = '0;
  logic        line_strobe  = 1'b0;
  logic        frame_strobe = 1'b0;
  logic [11:0] apb_addr     = '0;
  logic        apb_sel      = 1'b0;
  logic        apb_enable   = 1'b0;
  logic        apb_write    = 1'b0;
  logic [31:0] apb_wdata    = '0;
  logic [3:0]  apb_strb     = '0;
  logic [2:0]  apb_prot     = '0;
  logic        out_valid;
  logic [63:0] out_data;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;
  logic [7:0]  scan_out;
  logic        scan_apb_out;

  slough_eq dut (
    .clk_core     (clk_core),
    .clk_apb      (clk_apb),
    .rst_core_n   (rst_core_n),
    .rst_apb_n    (rst_apb_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .line_strobe  (line_strobe),
    .frame_strobe (frame_strobe),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_strb     (apb_strb),
    .apb_prot     (apb_prot),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .apb_irq      (apb_irq),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .scan_apb_in  (1'b0),
    .scan_apb_out (scan_apb_out)
  );

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  // =========================================================================
  // Output checks
  // =========================================================================

  bit      judge_core  = 1'b0;
  bit      judge_apb   = 1'b0;
  bit      taps_known  = 1'b0;
  int      failures    = 0;
  longint  unknown_results = 0;
  longint  core_checks = 0;
  longint  apb_checks  = 0;
  string   phase       = "power-up";

  function automatic void report(string detail);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL %0.3f ns (%s): %s", $realtime, phase, detail);
  endfunction

  // Before the memories are loaded a valid result may carry X data, since
  // the taps read from the macros are X. A result with out_valid low never may.
  always @(negedge clk_core) begin
    if (judge_core) begin
      core_checks++;
      if (^out_valid === 1'bx)
        report($sformatf("out_valid %b", out_valid));
      if (^out_data === 1'bx && (out_valid !== 1'b1 || taps_known))
        report($sformatf("out_data %h with out_valid %b", out_data, out_valid));
      else if (^out_data === 1'bx)
        unknown_results++;
      if (^scan_out === 1'bx)
        report($sformatf("scan_out %b", scan_out));
    end
  end

  always @(negedge clk_apb) begin
    if (judge_apb) begin
      apb_checks++;
      if (^{apb_ready, apb_slverr, apb_irq, scan_apb_out} === 1'bx)
        report($sformatf("apb_ready %b apb_slverr %b apb_irq %b scan_apb_out %b", apb_ready, apb_slverr,
                         apb_irq, scan_apb_out));
      if (^apb_rdata === 1'bx)
        report($sformatf("apb_rdata %h", apb_rdata));
    end
  end

  // =========================================================================
  // APB master
  // =========================================================================

  bit apb_busy = 1'b0;
  int apb_awake = 0;

  // The register file takes a setup phase only from R0A+2 on
  always @(posedge clk_apb)
    apb_awake <= !rst_apb_n ? 0 : apb_awake < 3 ? apb_awake + 1 : apb_awake;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waits;
    while (apb_busy || apb_awake < 3)
      @(negedge clk_apb);
    apb_busy = 1'b1;
    @(negedge clk_apb);
    apb_sel   = 1'b1;
    apb_write = write;
    apb_addr  = addr;
    apb_wdata = write ? wdata : 32'h0;
    apb_strb  = write ? 4'hF : 4'h0;
    @(negedge clk_apb);
    apb_enable = 1'b1;
    waits = 0;
    while (apb_ready !== 1'b1 && rst_apb_n && waits < APB_TIMEOUT) begin
      @(negedge clk_apb);
      waits++;
    end
    if (waits >= APB_TIMEOUT)
      report($sformatf("access to %h held apb_ready low", addr));
    rdata  = apb_rdata;
    slverr = apb_slverr;
    @(negedge clk_apb);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_wdata  = 32'h0;
    apb_strb   = 4'h0;
    apb_busy   = 1'b0;
  endtask

  task automatic apb_write_register(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, addr, data, rdata, slverr);
  endtask

  task automatic apb_read_register(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    apb_access(1'b0, addr, 32'h0, data, slverr);
  endtask

  task automatic indirect(int op, int part, int slot, int zone, int tap);
    logic [31:0] command;
    logic [31:0] data;
    command        = '0;
    command[1:0]   = 2'(op);
    command[6:4]   = 3'(part);
    command[11:8]  = 4'(slot);
    command[14:12] = 3'(zone);
    command[19:16] = 4'(tap);
    apb_write_register(ADDR_IND_CMD, command);
    apb_read_register(12'h108, data);
    apb_read_register(12'h10C, data);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, int limit);
    logic [31:0] status;
    int count;
    count = 0;
    apb_read_register(ADDR_STATUS, status);
    while ((status & mask) !== expected && count <= limit) begin
      repeat (20) @(negedge clk_apb);
      apb_read_register(ADDR_STATUS, status);
      count++;
    end
    if (count > limit)
      report($sformatf("STATUS %h never reached %h under mask %h", status, expected, mask));
  endtask

  // =========================================================================
  // Stream
  // =========================================================================

  task automatic idle_core(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      in_valid     = 1'b0;
      in_data      = '0;
      line_strobe  = 1'b0;
      frame_strobe = 1'b0;
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic frame_pulse();
    @(negedge clk_core);
    frame_strobe = 1'b1;
    @(negedge clk_core);
    frame_strobe = 1'b0;
  endtask

  // A line strobe, then periods x 32 beats without a gap
  task automatic line(int periods);
    @(negedge clk_core);
    line_strobe = 1'b1;
    @(negedge clk_core);
    line_strobe = 1'b0;
    idle_core(8);
    repeat (periods * 32) begin
      @(negedge clk_core);
      in_valid = 1'b1;
      in_data  = {$urandom, $urandom};
    end
    idle_core(20);
  endtask

  // =========================================================================
  // Configuration
  // =========================================================================

  task automatic configure(logic [1:0] ctrl);
    apb_write_register(ADDR_ESHIFT, 32'd4);
    apb_write_register(ADDR_KT, 32'd2);
    apb_write_register(ADDR_KS, 32'd1);
    apb_write_register(ADDR_EMIN, 32'd50);
    apb_write_register(ADDR_WOFFSET, 32'hFF38);
    apb_write_register(ADDR_WSLOPE, 32'd1800);
    apb_write_register(ADDR_WLOAD, 32'd1500);
    apb_write_register(ADDR_SSTART, 32'd3000);
    for (int k = 0; k < 7; k++) begin
      apb_write_register(ADDR_ZSTART1 + 12'(4 * k), 32'(2 * k + 2));
      apb_write_register(ADDR_FSTEP0 + 12'(4 * k), 32'(600 * k + 300));
    end
    for (int k = 0; k < 16; k++) begin
      apb_write_register(ADDR_P0_0 + 12'(4 * k), 32'(14'(1000 - 300 * k)));
      apb_write_register(ADDR_P1_0 + 12'(4 * k), 32'(14'(400 * k - 3000)));
    end
    apb_write_register(ADDR_CTRL, 32'(ctrl));
    apb_write_register(ADDR_APPLY, 32'h1);
    repeat (8) @(negedge clk_apb);
  endtask

  task automatic run_pass(logic [1:0] ctrl, bit with_traffic);
    logic [31:0] cycles;
    configure(ctrl);
    frame_pulse();
    if (with_traffic) begin
      fork
        line(4);
        begin
          wait_core(40);
          frame_pulse();
        end
      join
    end
    wait_status(STATUS_PASS_DONE, STATUS_PASS_DONE, PASS_TIMEOUT);
    apb_read_register(12'h014, cycles);
    $display("%s: PASS_CYCLES %0d", phase, cycles);
    apb_write_register(ADDR_STATUS, STATUS_PASS_DONE | STATUS_OVERRUN);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(RESET_MIN_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge clk_apb);
    rst_apb_n = 1'b0;
    repeat (4) @(negedge clk_apb);
    rst_apb_n = 1'b1;
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    #(WATCHDOG_NS);
    report("watchdog expired");
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

  initial begin : main
    logic [31:0] data;

    // Both resets at their minimum length; judged from the end of it on
    #(RESET_MIN_NS);
    judge_core = 1'b1;
    judge_apb  = 1'b1;
    $display("reset acted at %0.3f ns", $realtime);
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        @(negedge clk_apb);
        rst_apb_n = 1'b1;
      end
    join
    phase = "after release";
    wait_status(STATUS_CORE_RESET, 32'h0, 20);

    // Every register, with the memories still unknown
    phase = "register reads";
    for (int addr = 0; addr < 12'h110; addr += 4) begin
      apb_read_register(12'(addr), data);
    end

    // Beats and strobes over unknown taps and history
    phase = "stream before load";
    line(3);
    frame_pulse();
    idle_core(40);

    // Load pass over unknown energy words and taps
    phase = "load pass";
    apb_write_register(ADDR_IRQ_ENABLE, STATUS_PASS_DONE | STATUS_OVERRUN);
    run_pass(2'b11, 1'b0);

    // Indirect accesses of loaded words
    phase = "indirect";
    apb_write_register(ADDR_IND_WDATA, 32'h2ABC);
    indirect(1, 3, 5, 2, 9);
    indirect(0, 3, 5, 2, 9);
    indirect(2, 6, 15, 7, 0);
    indirect(3, 0, 0, 0, 0);

    // From here every result is known
    phase = "stream after load";
    idle_core(40);
    taps_known = 1'b1;
    line(18);

    // Regular pass with traffic and an overrun
    phase = "regular pass";
    run_pass(2'b01, 1'b1);

    // Core reset alone, in mid-line
    phase = "core reset";
    fork
      line(6);
      begin
        wait_core(100);
        core_reset();
      end
    join
    wait_status(STATUS_CORE_RESET, 32'h0, 20);

    // APB reset alone, during an indirect access and a line
    phase = "apb reset";
    fork
      line(6);
      indirect(0, 7, 1, 4, 3);
      begin
        wait_core(60);
        apb_reset();
      end
    join
    line(2);

    // Both resets together, then a line
    phase = "both resets";
    fork
      line(4);
      begin
        wait_core(50);
        fork
          core_reset();
          apb_reset();
        join
      end
    join
    wait_status(STATUS_CORE_RESET, 32'h0, 20);
    line(2);

    phase = "end";
    idle_core(40);
    $display("checked %0d clk_core and %0d clk_apb samples, %0d failed", core_checks, apb_checks,
             failures);
    $display("valid results with unknown data before the load pass: %0d", unknown_results);
    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d failed checks", failures);
    $finish;
  end

endmodule
