// ===========================================================================
// eq_cfg_sync.sv : configuration and status crossing between clocks
// ===========================================================================

module eq_cfg_sync (
  // APB domain
  input  logic              clk_apb,
  input  logic              apb_rst_n,
  input  logic              apply_start,
  output logic              apply_pending,
  input  logic              ind_start,
  input  logic [19:0]       ind_cmd,
  input  logic [13:0]       ind_wdata,
  output logic              ind_done,
  output logic              ind_error,
  output logic [63:0]       ind_result,
  output logic              pass_busy_apb,
  output logic              core_reset_apb,
  output logic              pass_done_apb,
  output logic [15:0]       pass_cycles_apb,
  output logic [10:0]       skip_count_apb,
  output logic              overrun_apb,

  // Shadowed configuration as written
  input  logic              apb_update_en,
  input  logic              apb_load_pass,
  input  logic [3:0]        apb_eshift,
  input  logic [3:0]        apb_kt,
  input  logic [3:0]        apb_ks,
  input  logic [23:0]       apb_emin,
  input  logic [15:0]       apb_woffset,
  input  logic [15:0]       apb_wslope,
  input  logic [10:0]       apb_wload,
  input  logic [13:0]       apb_sstart,
  input  logic [6:0][15:0]  apb_zone_start,
  input  logic [6:0][11:0]  apb_frac_step,
  input  logic [15:0][13:0] apb_proto0,
  input  logic [15:0][13:0] apb_proto1,

  // Core domain
  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic              scan_en,
  output logic              apply_ready,
  input  logic              apply_load,
  output logic              ind_valid,
  output logic [1:0]        ind_op,
  output logic [2:0]        ind_part,
  output logic [3:0]        ind_slot,
  output logic [2:0]        ind_zone,
  output logic [3:0]        ind_tap,
  output logic [13:0]       ind_value,
  input  logic              ind_finish,
  input  logic [63:0]       ind_rdata,
  input  logic              pass_busy,
  input  logic              pass_last,
  input  logic [15:0]       pass_cycles,
  input  logic [10:0]       skip_count,
  input  logic              overrun,

  // Core shadow configuration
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
  output logic [15:0][13:0] proto1
);

  // Every handshake is a four-phase level handshake. A receiver arms only
  // after it has seen its request low since its own reset, so a request
  // left high by the other side is never taken twice.

  // =========================================================================
  // Synchronizers
  // =========================================================================

  logic apply_req;
  logic apply_ack;
  logic ind_req;
  logic ind_ack;
  logic done_req;
  logic done_ack;
  logic overrun_req;
  logic overrun_ack;

  logic apply_req_core;
  logic ind_req_core;
  logic done_ack_core;
  logic overrun_ack_core;
  logic apb_alive_core;

  logic apply_ack_apb;
  logic ind_ack_apb;
  logic done_req_apb;
  logic overrun_req_apb;
  logic core_alive_apb;

  eq_sync2 u_sync_apply_req   (.clk(clk_core), .async_in(apply_req),   .sync_out(apply_req_core));
  eq_sync2 u_sync_ind_req     (.clk(clk_core), .async_in(ind_req),     .sync_out(ind_req_core));
  eq_sync2 u_sync_done_ack    (.clk(clk_core), .async_in(done_ack),    .sync_out(done_ack_core));
  eq_sync2 u_sync_overrun_ack (.clk(clk_core), .async_in(overrun_ack), .sync_out(overrun_ack_core));
  eq_sync2 u_sync_apb_reset   (.clk(clk_core), .async_in(apb_rst_n),   .sync_out(apb_alive_core));

  eq_sync2 u_sync_apply_ack   (.clk(clk_apb),  .async_in(apply_ack),   .sync_out(apply_ack_apb));
  eq_sync2 u_sync_ind_ack     (.clk(clk_apb),  .async_in(ind_ack),     .sync_out(ind_ack_apb));
  eq_sync2 u_sync_done_req    (.clk(clk_apb),  .async_in(done_req),    .sync_out(done_req_apb));
  eq_sync2 u_sync_overrun_req (.clk(clk_apb),  .async_in(overrun_req), .sync_out(overrun_req_apb));
  eq_sync2 u_sync_pass_busy   (.clk(clk_apb),  .async_in(pass_busy),   .sync_out(pass_busy_apb));
  eq_sync2 u_sync_core_reset  (.clk(clk_apb),  .async_in(core_rst_n),  .sync_out(core_alive_apb));

  assign core_reset_apb = !core_alive_apb;

  // =========================================================================
  // APB side: shadow load request
  // =========================================================================

  // A core reset cancels the request. APPLY_PENDING stays up until the
  // acknowledge is low again, so a new request never meets an old one.
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      apply_req <= 1'b0;
    end else if (apply_start) begin
      apply_req <= 1'b1;
    end else if (apply_ack_apb || core_reset_apb) begin
      apply_req <= 1'b0;
    end
  end

  assign apply_pending = apply_req || apply_ack_apb;

  // =========================================================================
  // APB side: indirect access
  // =========================================================================

  logic ind_busy;

  assign ind_done  = ind_busy && ind_req && ind_ack_apb && !core_reset_apb;
  assign ind_error = ind_busy && core_reset_apb;

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      ind_busy <= 1'b0;
      ind_req  <= 1'b0;
    end else begin
      if (ind_start) begin
        ind_busy <= 1'b1;
      end else if (ind_done || ind_error) begin
        ind_busy <= 1'b0;
      end

      // Raise only once the previous acknowledge has dropped
      if (ind_done || ind_error) begin
        ind_req <= 1'b0;
      end else if (ind_busy && !ind_ack_apb) begin
        ind_req <= 1'b1;
      end
    end
  end

  // =========================================================================
  // APB side: pass done and overrun events
  // =========================================================================

  logic done_armed;
  logic overrun_armed;

  assign pass_done_apb = done_armed && done_req_apb && !done_ack;
  assign overrun_apb   = overrun_armed && overrun_req_apb && !overrun_ack;

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      done_armed    <= 1'b0;
      done_ack      <= 1'b0;
      overrun_armed <= 1'b0;
      overrun_ack   <= 1'b0;
    end else begin
      done_armed    <= done_armed || !done_req_apb;
      overrun_armed <= overrun_armed || !overrun_req_apb;
      done_ack      <= pass_done_apb || (done_ack && done_req_apb);
      overrun_ack   <= overrun_apb || (overrun_ack && overrun_req_apb);
    end
  end

  // =========================================================================
  // Core side: shadow load
  // =========================================================================

  logic apply_armed;
  logic shadow_clk;

  assign apply_ready = apply_armed && apply_req_core && !apply_ack && apb_alive_core;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      apply_armed <= 1'b0;
      apply_ack   <= 1'b0;
    end else begin
      apply_armed <= apply_armed || !apply_req_core;
      apply_ack   <= (apply_load && apply_ready) || (apply_ack && apply_req_core);
    end
  end

  eq_clkgate u_shadow_gate (
    .clk       (clk_core),
    .enable    (apply_load || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  // The APB copy is held still while apply_ready is high
  always_ff @(posedge shadow_clk) begin
    if (!core_rst_n) begin
      update_en  <= 1'b0;
      load_pass  <= 1'b0;
      eshift     <= '0;
      kt         <= '0;
      ks         <= '0;
      emin       <= '0;
      woffset    <= '0;
      wslope     <= '0;
      wload      <= '0;
      sstart     <= '0;
      zone_start <= '0;
      frac_step  <= '0;
      proto0     <= '0;
      proto1     <= '0;
    end else begin
      update_en  <= apb_update_en;
      load_pass  <= apb_load_pass;
      eshift     <= apb_eshift;
      kt         <= apb_kt;
      ks         <= apb_ks;
      emin       <= apb_emin;
      woffset    <= apb_woffset;
      wslope     <= apb_wslope;
      wload      <= apb_wload;
      sstart     <= apb_sstart;
      zone_start <= apb_zone_start;
      frac_step  <= apb_frac_step;
      proto0     <= apb_proto0;
      proto1     <= apb_proto1;
    end
  end

  // =========================================================================
  // Core side: indirect access
  // =========================================================================

  // An access taken in keeps running when the APB side resets. Its request
  // drops, so the access is marked cut and ends with no acknowledge and no
  // result. A new request is not taken before it ends, because only the
  // acknowledge of its own access may answer it.
  logic ind_armed;
  logic ind_cut;
  logic ind_take;
  logic ind_answer;

  assign ind_take   = ind_armed && ind_req_core && !ind_valid && !ind_ack && apb_alive_core;
  assign ind_answer = ind_valid && ind_finish && ind_req_core && !ind_cut;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ind_armed <= 1'b0;
      ind_valid <= 1'b0;
      ind_cut   <= 1'b0;
      ind_ack   <= 1'b0;
    end else begin
      ind_armed <= ind_armed || !ind_req_core;
      if (ind_take) begin
        ind_valid <= 1'b1;
      end else if (ind_finish) begin
        ind_valid <= 1'b0;
      end
      if (ind_finish) begin
        ind_cut <= 1'b0;
      end else if (ind_valid && !ind_req_core) begin
        ind_cut <= 1'b1;
      end
      ind_ack <= ind_answer || (ind_ack && ind_req_core);
    end
  end

  always_ff @(posedge clk_core) begin
    if (ind_take) begin
      ind_op    <= ind_cmd[1:0];
      ind_part  <= ind_cmd[6:4];
      ind_slot  <= ind_cmd[11:8];
      ind_zone  <= ind_cmd[14:12];
      ind_tap   <= ind_cmd[19:16];
      ind_value <= ind_wdata;
    end
  end

  // The result has no reset, so a core reset cannot change it under a
  // pending acknowledge.
  always_ff @(posedge clk_core) begin
    if (ind_answer) begin
      ind_result <= ind_rdata;
    end
  end

  // =========================================================================
  // Core side: pass done and overrun events
  // =========================================================================

  // The pass figures have no reset for the same reason as the result. They
  // are taken at the edge that ends the pass, the edge at which done_req
  // rises or the waiting event is held, also when that edge is the first of
  // a core reset, and the APB side, whose synchronizer takes two clk_apb
  // edges, reads them at a later edge.
  always_ff @(posedge clk_core) begin
    if (pass_last) begin
      pass_cycles_apb <= pass_cycles;
      skip_count_apb  <= skip_count;
    end
  end

  // An event waits while the APB side is in reset and is then delivered. A
  // request that the APB reset catches is dropped, since its flag is cleared
  // by that reset anyway. A core reset clears neither the request nor the
  // waiting event: pass_last and overrun come straight from the registers
  // that hold the event in eq_update, so an event registered before the
  // core flops are reset is taken here at the latest at the reset's first
  // edge and held until the APB side has taken it (interface specification,
  // sections 2.2 and 4.1). The core logic that raises events is in reset
  // meanwhile, so no new event arrives. Only both resets together, as at
  // power-up, clear them.
  logic done_wait;
  logic done_raise;
  logic overrun_wait;
  logic overrun_raise;

  assign done_raise    = (done_wait || pass_last) && !done_req && !done_ack_core && apb_alive_core;
  assign overrun_raise = (overrun_wait || overrun) && !overrun_req && !overrun_ack_core && apb_alive_core;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n && !apb_alive_core) begin
      done_req     <= 1'b0;
      done_wait    <= 1'b0;
      overrun_req  <= 1'b0;
      overrun_wait <= 1'b0;
    end else begin
      done_req     <= done_raise || (done_req && !done_ack_core && apb_alive_core);
      done_wait    <= (done_wait || pass_last) && !done_raise;
      overrun_req  <= overrun_raise || (overrun_req && !overrun_ack_core && apb_alive_core);
      overrun_wait <= (overrun_wait || overrun) && !overrun_raise;
    end
  end

endmodule
