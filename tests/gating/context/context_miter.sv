// ============================================================================
// context_miter.sv
// Gated context against its release 1.1 form
// ============================================================================

module context_miter
  import olr_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   scan_en,
  input logic                   fifo_valid,
  input logic [32:0]            fifo_data,
  input logic [47:0]            sched_dout,
  input logic                   tab_sched_req,
  input logic                   tab_we,
  input logic [7:0]             tab_addr,
  input logic [47:0]            tab_wdata,
  input logic                   upd_valid,
  input logic [LANDER_BITS-1:0] upd_lander,
  input logic [95:0]            upd_corr1,
  input logic [63:0]            upd_corr2,
  input logic [17:0]            upd_residual,
  input logic                   blk_end_valid,
  input logic [LANDER_BITS-1:0] blk_end_lander,
  input logic [31:0]            blk_end_index,
  input logic                   log_ready,
  input logic                   gap_ready
);

  localparam int INDEX_BITS = (LANDERS > 1) ? $clog2(LANDERS) : 1;

  // --------------------------------------------------------------------------
  // Both forms on the same inputs
  // --------------------------------------------------------------------------

  olr_context u_gated (
    .fifo_pop         (),
    .slot_valid       (),
    .slot_lander      (),
    .slot_i           (),
    .slot_q           (),
    .slot_freq        (),
    .slot_phase_load  (),
    .slot_phase       (),
    .slot_resamp_load (),
    .slot_delay       (),
    .slot_rate        (),
    .slot_in_index    (),
    .sched_men        (),
    .sched_wen        (),
    .sched_addr       (),
    .sched_din        (),
    .tab_sched_ack    (),
    .tab_sched_err    (),
    .tab_sched_rdata  (),
    .log_valid        (),
    .log_lander       (),
    .log_kind         (),
    .log_offset       (),
    .log_value        (),
    .log_index        (),
    .gap_valid        (),
    .gap_first        (),
    .gap_count        (),
    .in_index         (),
    .gap_total        (),
    .epoch_status     (),
    .update_count     (),
    .late_update      (),
    .late_epoch       (),
    .lander_loaded    (),
    .*
  );

  olr_context_release u_release (
    .fifo_pop         (),
    .slot_valid       (),
    .slot_lander      (),
    .slot_i           (),
    .slot_q           (),
    .slot_freq        (),
    .slot_phase_load  (),
    .slot_phase       (),
    .slot_resamp_load (),
    .slot_delay       (),
    .slot_rate        (),
    .slot_in_index    (),
    .sched_men        (),
    .sched_wen        (),
    .sched_addr       (),
    .sched_din        (),
    .tab_sched_ack    (),
    .tab_sched_err    (),
    .tab_sched_rdata  (),
    .log_valid        (),
    .log_lander       (),
    .log_kind         (),
    .log_offset       (),
    .log_value        (),
    .log_index        (),
    .gap_valid        (),
    .gap_first        (),
    .gap_count        (),
    .in_index         (),
    .gap_total        (),
    .epoch_status     (),
    .update_count     (),
    .late_update      (),
    .late_epoch       (),
    .lander_loaded    (),
    .*
  );

  // --------------------------------------------------------------------------
  // Reset and mode
  // --------------------------------------------------------------------------
  // The solver may move clk at any step. Both forms are in reset up to the
  // first clock edge, and scan_en stays low as in func mode.

  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always @* begin
    if (started) begin
      assert (u_gated.fifo_pop         == u_release.fifo_pop);
      assert (u_gated.slot_valid       == u_release.slot_valid);
      assert (u_gated.slot_lander      == u_release.slot_lander);
      assert (u_gated.slot_i           == u_release.slot_i);
      assert (u_gated.slot_q           == u_release.slot_q);
      assert (u_gated.slot_freq        == u_release.slot_freq);
      assert (u_gated.slot_phase_load  == u_release.slot_phase_load);
      assert (u_gated.slot_phase       == u_release.slot_phase);
      assert (u_gated.slot_resamp_load == u_release.slot_resamp_load);
      assert (u_gated.slot_delay       == u_release.slot_delay);
      assert (u_gated.slot_rate        == u_release.slot_rate);
      assert (u_gated.slot_in_index    == u_release.slot_in_index);
      assert (u_gated.sched_men        == u_release.sched_men);
      assert (u_gated.sched_wen        == u_release.sched_wen);
      assert (u_gated.sched_addr       == u_release.sched_addr);
      assert (u_gated.sched_din        == u_release.sched_din);
      assert (u_gated.tab_sched_ack    == u_release.tab_sched_ack);
      assert (u_gated.tab_sched_err    == u_release.tab_sched_err);
      assert (u_gated.tab_sched_rdata  == u_release.tab_sched_rdata);
      assert (u_gated.log_valid        == u_release.log_valid);
      assert (u_gated.log_lander       == u_release.log_lander);
      assert (u_gated.log_kind         == u_release.log_kind);
      assert (u_gated.log_offset       == u_release.log_offset);
      assert (u_gated.log_value        == u_release.log_value);
      assert (u_gated.log_index        == u_release.log_index);
      assert (u_gated.gap_valid        == u_release.gap_valid);
      assert (u_gated.gap_first        == u_release.gap_first);
      assert (u_gated.gap_count        == u_release.gap_count);
      assert (u_gated.in_index         == u_release.in_index);
      assert (u_gated.gap_total        == u_release.gap_total);
      assert (u_gated.epoch_status     == u_release.epoch_status);
      assert (u_gated.update_count     == u_release.update_count);
      assert (u_gated.late_update      == u_release.late_update);
      assert (u_gated.late_epoch       == u_release.late_epoch);
      assert (u_gated.lander_loaded    == u_release.lander_loaded);
    end
  end

  // --------------------------------------------------------------------------
  // Registers, matched by name
  // --------------------------------------------------------------------------
  // These hold the induction. Every register of the context is listed.

  always @* begin
    if (started) begin
      assert (u_gated.index_known        == u_release.index_known);
      assert (u_gated.expected_index     == u_release.expected_index);
      assert (u_gated.round_index        == u_release.round_index);
      assert (u_gated.sample_i           == u_release.sample_i);
      assert (u_gated.sample_q           == u_release.sample_q);
      assert (u_gated.round_age          == u_release.round_age);
      assert (u_gated.slot_active        == u_release.slot_active);
      assert (u_gated.slot_next          == u_release.slot_next);
      assert (u_gated.window_open        == u_release.window_open);
      assert (u_gated.window_fresh       == u_release.window_fresh);
      assert (u_gated.window_synced      == u_release.window_synced);
      assert (u_gated.window_lander      == u_release.window_lander);
      assert (u_gated.window_end         == u_release.window_end);
      assert (u_gated.window_count       == u_release.window_count);
      assert (u_gated.window_pending     == u_release.window_pending);
      assert (u_gated.window_cancelled   == u_release.window_cancelled);
      assert (u_gated.window_missed      == u_release.window_missed);
      assert (u_gated.window_offset      == u_release.window_offset);
      assert (u_gated.window_index       == u_release.window_index);
      assert (u_gated.pending_corr1      == u_release.pending_corr1);
      assert (u_gated.pending_corr2      == u_release.pending_corr2);
      assert (u_gated.pending_residual   == u_release.pending_residual);
      assert (u_gated.update_slot_valid  == u_release.update_slot_valid);
      assert (u_gated.update_slot_lander == u_release.update_slot_lander);
      assert (u_gated.update_slot_kind   == u_release.update_slot_kind);
      assert (u_gated.update_slot_offset == u_release.update_slot_offset);
      assert (u_gated.update_slot_value  == u_release.update_slot_value);
      assert (u_gated.update_slot_index  == u_release.update_slot_index);
      assert (u_gated.engine_active      == u_release.engine_active);
      assert (u_gated.engine_high        == u_release.engine_high);
      assert (u_gated.engine_apply       == u_release.engine_apply);
      assert (u_gated.engine_lander      == u_release.engine_lander);
      assert (u_gated.carry_d1           == u_release.carry_d1);
      assert (u_gated.carry_d2           == u_release.carry_d2);
      assert (u_gated.scrub_active       == u_release.scrub_active);
      assert (u_gated.scrub_set          == u_release.scrub_set);
      assert (u_gated.ring_state         == u_release.ring_state);
      assert (u_gated.fetch_active       == u_release.fetch_active);
      assert (u_gated.fetch_lander       == u_release.fetch_lander);
      assert (u_gated.fetch_word         == u_release.fetch_word);
      assert (u_gated.fetch_issued       == u_release.fetch_issued);
      assert (u_gated.poll_busy          == u_release.poll_busy);
      assert (u_gated.poll_timer         == u_release.poll_timer);
      assert (u_gated.poll_addr          == u_release.poll_addr);
      assert (u_gated.poll_overwritten   == u_release.poll_overwritten);
      assert (u_gated.poll_lander        == u_release.poll_lander);
      for (int lander = 0; lander < LANDERS; lander++) begin
        assert (u_gated.d1[lander]            == u_release.d1[lander]);
        assert (u_gated.d2[lander]            == u_release.d2[lander]);
        assert (u_gated.d3[lander]            == u_release.d3[lander]);
        assert (u_gated.shadow_state[lander]  == u_release.shadow_state[lander]);
        assert (u_gated.shadow_epoch[lander]  == u_release.shadow_epoch[lander]);
        assert (u_gated.shadow_phase[lander]  == u_release.shadow_phase[lander]);
        assert (u_gated.shadow_d1[lander]     == u_release.shadow_d1[lander]);
        assert (u_gated.shadow_d2[lander]     == u_release.shadow_d2[lander]);
        assert (u_gated.shadow_d3[lander]     == u_release.shadow_d3[lander]);
        assert (u_gated.shadow_delay[lander]  == u_release.shadow_delay[lander]);
        assert (u_gated.shadow_rate[lander]   == u_release.shadow_rate[lander]);
        assert (u_gated.active_valid[lander]  == u_release.active_valid[lander]);
        assert (u_gated.active_set[lander]    == u_release.active_set[lander]);
        assert (u_gated.next_set[lander]      == u_release.next_set[lander]);
        assert (u_gated.clear_pending[lander] == u_release.clear_pending[lander]);
        assert (u_gated.clear_set[lander]     == u_release.clear_set[lander]);
        assert (u_gated.epoch_loads[lander]   == u_release.epoch_loads[lander]);
        assert (u_gated.updates[lander]       == u_release.updates[lander]);
        assert (u_gated.epoch_due[lander]     == u_release.epoch_due[lander]);
        assert (u_gated.epoch_late[lander]    == u_release.epoch_late[lander]);
        assert (u_gated.epoch_log[lander]     == u_release.epoch_log[lander]);
        assert (u_gated.load_index[lander]    == u_release.load_index[lander]);
        assert (u_gated.load_age[lander]      == u_release.load_age[lander]);
      end
      for (int stage = 0; stage < 3; stage++) begin
        assert (u_gated.track_kind[stage]   == u_release.track_kind[stage]);
        assert (u_gated.track_lander[stage] == u_release.track_lander[stage]);
        assert (u_gated.track_word[stage]   == u_release.track_word[stage]);
        assert (u_gated.track_error[stage]  == u_release.track_error[stage]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot invariants of release 1.1
  // --------------------------------------------------------------------------
  // Between rounds the slot registers equal their own next values. The reads
  // at index LANDERS are out of range and read as zero here, as in the
  // testbench's simulator.

  always @* begin
    if (started && rst_n) begin
      assert (!u_release.slot_active || (u_release.slot_next < LANDER_BITS'(LANDERS)));
    end
  end

  always @* begin
    if (started && rst_n && !u_release.slot_valid && (u_release.slot_next == LANDER_BITS'(LANDERS))) begin
      assert (u_release.slot_lander == u_release.slot_next);
      assert (u_release.slot_i == u_release.sample_i);
      assert (u_release.slot_q == u_release.sample_q);
      assert (u_release.slot_freq == u_release.d1[INDEX_BITS'(u_release.slot_next)][95:48]);
      assert (u_release.slot_phase == u_release.shadow_phase[INDEX_BITS'(u_release.slot_next)]);
      assert (u_release.slot_delay == u_release.shadow_delay[INDEX_BITS'(u_release.slot_next)]);
      assert (u_release.slot_rate == u_release.shadow_rate[INDEX_BITS'(u_release.slot_next)]);
      assert (u_release.slot_in_index == u_release.round_index);
    end
  end

endmodule
