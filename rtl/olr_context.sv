// ============================================================================
// olr_context.sv
// Sample intake, lander models, epoch loader and update application
// ============================================================================

module olr_context
  import olr_pkg::*;
(
  input  logic                     clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                     rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                     scan_en,

  // Sample FIFO
  input  logic                     fifo_valid,
  input  logic [32:0]              fifo_data,
  output logic                     fifo_pop,

  // Lander slots
  output logic                     slot_valid,
  output logic [LANDER_BITS-1:0]   slot_lander,
  output logic [15:0]              slot_i,
  output logic [15:0]              slot_q,
  output logic [47:0]              slot_freq,
  output logic                     slot_phase_load,
  output logic [47:0]              slot_phase,
  output logic                     slot_resamp_load,
  output logic [31:0]              slot_delay,
  output logic [47:0]              slot_rate,
  output logic [31:0]              slot_in_index,

  // Schedule SRAM
  output logic                     sched_men,
  output logic                     sched_wen,
  output logic [7:0]               sched_addr,
  output logic [47:0]              sched_din,
  input  logic [47:0]              sched_dout,

  // Ring access to the schedule
  input  logic                     tab_sched_req,
  input  logic                     tab_we,
  input  logic [7:0]               tab_addr,
  input  logic [47:0]              tab_wdata,
  output logic                     tab_sched_ack,
  output logic                     tab_sched_err,
  output logic [47:0]              tab_sched_rdata,

  // Estimator updates
  input  logic                     upd_valid,
  input  logic [LANDER_BITS-1:0]   upd_lander,
  input  logic [95:0]              upd_corr1,
  input  logic [63:0]              upd_corr2,
  input  logic [17:0]              upd_residual,

  // Block end from the transform
  input  logic                     blk_end_valid,
  input  logic [LANDER_BITS-1:0]   blk_end_lander,
  input  logic [31:0]              blk_end_index,

  // Log requests to the recorder
  output logic                     log_valid,
  output logic [LANDER_BITS-1:0]   log_lander,
  output logic [2:0]               log_kind,
  output logic [7:0]               log_offset,
  output logic [15:0]              log_value,
  output logic [31:0]              log_index,
  input  logic                     log_ready,

  // Gap requests to the recorder
  output logic                     gap_valid,
  output logic [31:0]              gap_first,
  output logic [23:0]              gap_count,
  input  logic                     gap_ready,

  // Status
  output logic [31:0]              in_index,
  output logic [31:0]              gap_total,
  output logic [LANDERS*32-1:0]    epoch_status,
  output logic [LANDERS*32-1:0]    update_count,
  output logic                     late_update,
  output logic                     late_epoch,
  output logic [LANDERS-1:0]       lander_loaded
);

  localparam int INDEX_BITS = (LANDERS > 1) ? $clog2(LANDERS) : 1;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  // A round is one data word: LANDERS slots, one per cycle, then the advance
  // engine, which needs two cycles per lander. Rounds start at least
  // ROUND_CYCLES apart, which is below the mean input spacing of 16.625 core
  // cycles, so the FIFO still drains.

  localparam int ROUND_CYCLES  = 16;
  localparam int POLL_INTERVAL = 8;
  localparam int SET_BITS      = 5;
  localparam int AGE_BITS      = 4;

  localparam logic [2:0] KIND_UPDATE    = 3'd0;
  localparam logic [2:0] KIND_CANCELLED = 3'd1;
  localparam logic [2:0] KIND_EPOCH     = 3'd3;

  localparam logic [7:0] ORPHAN_OFFSET  = 8'hff;
  localparam logic [AGE_BITS-1:0] AGE_OLD = '1;

  typedef enum logic [1:0] {
    SHADOW_EMPTY,
    SHADOW_FETCHING,
    SHADOW_COPIED
  } shadow_state_t;

  typedef enum logic [1:0] {
    ACCESS_NONE,
    ACCESS_POLL,
    ACCESS_FETCH,
    ACCESS_RING
  } access_kind_t;

  // --------------------------------------------------------------------------
  // Lander state
  // --------------------------------------------------------------------------

  // Each lander's elements are driven from that lander's own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic signed [95:0]   d1 [LANDERS];
  logic signed [63:0]   d2 [LANDERS];
  logic signed [47:0]   d3 [LANDERS];

  shadow_state_t        shadow_state [LANDERS];
  logic [31:0]          shadow_epoch [LANDERS];
  logic [47:0]          shadow_phase [LANDERS];
  logic [47:0]          shadow_d1    [LANDERS];
  logic [47:0]          shadow_d2    [LANDERS];
  logic [47:0]          shadow_d3    [LANDERS];
  logic [31:0]          shadow_delay [LANDERS];
  logic [47:0]          shadow_rate  [LANDERS];

  logic                 active_valid [LANDERS];
  logic [SET_BITS-1:0]  active_set   [LANDERS];
  logic [SET_BITS-1:0]  next_set     [LANDERS];
  logic                 clear_pending [LANDERS];
  logic [SET_BITS-1:0]  clear_set    [LANDERS];
  logic [23:0]          epoch_loads  [LANDERS];
  logic [31:0]          updates      [LANDERS];

  logic                 epoch_due    [LANDERS];
  logic                 epoch_late   [LANDERS];
  logic                 epoch_log    [LANDERS];
  logic [31:0]          load_index   [LANDERS];
  logic [AGE_BITS-1:0]  load_age     [LANDERS];
  /* verilator lint_on MULTIDRIVEN */

  logic                   log_free;
  logic                   log_take_epoch;
  logic [LANDER_BITS-1:0] log_epoch_lander;
  logic                   epoch_log_waiting;

  // Gated clocks and their lander conditions
  logic                   clk_poly    [LANDERS];
  logic                   clk_epoch   [LANDERS];
  logic                   clk_shadow  [LANDERS];
  logic                   epoch_here  [LANDERS];
  logic                   engine_here [LANDERS];
  logic                   fetch_here  [LANDERS];
  logic                   clk_sample;
  logic                   clk_slot;
  logic                   clk_window;
  logic                   clk_update_slot;
  logic                   clk_pending;
  logic                   clk_log;
  logic                   clk_ring_data;

  // ==========================================================================
  // Sample intake
  // ==========================================================================

  logic        index_known;
  logic [31:0] expected_index;
  logic [31:0] round_index;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [4:0]  round_age;
  logic        slot_active;
  logic [LANDER_BITS-1:0] slot_next;
  logic        engine_active;

  logic        word_is_tag;
  logic        tag_pop;
  logic        data_pop;
  logic        round_ready;
  logic [31:0] tag_index;
  logic [31:0] gap_size;
  logic [32:0] gap_sum;

  assign word_is_tag = fifo_data[32];
  assign tag_index   = fifo_data[31:0];
  assign gap_size    = tag_index - expected_index;
  assign gap_sum     = {1'b0, gap_total} + {1'b0, gap_size};

  assign round_ready = (round_age >= 5'(ROUND_CYCLES)) && !slot_active && !engine_active;
  assign tag_pop     = fifo_valid && word_is_tag && !gap_valid;
  assign data_pop    = fifo_valid && !word_is_tag && round_ready;
  assign fifo_pop    = tag_pop || data_pop;

  // Index tracking and gap requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_known    <= 1'b0;
      expected_index <= '0;
      gap_valid      <= 1'b0;
      gap_first      <= '0;
      gap_count      <= '0;
      gap_total      <= '0;
    end else begin
      if (gap_valid && gap_ready) begin
        gap_valid <= 1'b0;
      end
      if (tag_pop) begin
        index_known    <= 1'b1;
        expected_index <= tag_index;
        if (index_known && gap_size != 32'd0) begin
          gap_valid <= 1'b1;
          gap_first <= expected_index;
          gap_count <= (gap_size > 32'h00ff_ffff) ? 24'hff_ffff : gap_size[23:0];
          gap_total <= gap_sum[32] ? 32'hffff_ffff : gap_sum[31:0];
        end
      end else if (data_pop) begin
        expected_index <= expected_index + 32'd1;
      end
    end
  end

  // Round sample, on the gated clock
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      round_index <= '0;
      sample_i    <= '0;
      sample_q    <= '0;
    end else if (data_pop) begin
      round_index <= expected_index;
      sample_i    <= fifo_data[31:16];
      sample_q    <= fifo_data[15:0];
    end
  end

  assign in_index = round_index;

  // Epoch decisions for the round
  // The epoch starts at the first data word whose index is at or past the
  // shadow's start (signed 32-bit difference), so a late set still loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lander = 0; lander < LANDERS; lander++) begin
        epoch_due[lander]  <= 1'b0;
        epoch_late[lander] <= 1'b0;
      end
    end else if (data_pop) begin
      for (int lander = 0; lander < LANDERS; lander++) begin
        logic signed [31:0] distance;
        distance = $signed(expected_index - shadow_epoch[lander]);
        epoch_due[lander]  <= (shadow_state[lander] == SHADOW_COPIED) && (distance >= 0);
        epoch_late[lander] <= (shadow_state[lander] == SHADOW_COPIED) && (distance > 0);
      end
    end
  end

  // ==========================================================================
  // Round sequencing and lander slots
  // ==========================================================================

  logic slot_epoch;

  assign slot_epoch = slot_active && epoch_due[INDEX_BITS'(slot_next)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_age   <= 5'(ROUND_CYCLES);
      slot_active <= 1'b0;
      slot_next   <= '0;
    end else begin
      if (data_pop) begin
        round_age   <= 5'd1;
        slot_active <= 1'b1;
        slot_next   <= '0;
      end else begin
        if (round_age != 5'd31) begin
          round_age <= round_age + 5'd1;
        end
        if (slot_active) begin
          slot_next <= slot_next + LANDER_BITS'(1);
          if (slot_next == LANDER_BITS'(LANDERS - 1)) begin
            slot_active <= 1'b0;
          end
        end
      end
    end
  end

  // Slot strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid       <= 1'b0;
      slot_phase_load  <= 1'b0;
      slot_resamp_load <= 1'b0;
    end else begin
      slot_valid       <= slot_active;
      slot_phase_load  <= slot_epoch;
      slot_resamp_load <= slot_epoch;
    end
  end

  // Slot data, on the gated clock
  // Between rounds slot_next rests at LANDERS, past the last lander, where
  // the array reads are undefined. The gate is open for the cycle after the
  // last slot and then holds what that cycle loaded.
  always_ff @(posedge clk_slot or negedge rst_n) begin
    if (!rst_n) begin
      slot_lander   <= '0;
      slot_i        <= '0;
      slot_q        <= '0;
      slot_freq     <= '0;
      slot_phase    <= '0;
      slot_delay    <= '0;
      slot_rate     <= '0;
      slot_in_index <= '0;
    end else begin
      slot_lander   <= slot_next;
      slot_i        <= sample_i;
      slot_q        <= sample_q;
      slot_freq     <= slot_epoch ? shadow_d1[INDEX_BITS'(slot_next)] : d1[INDEX_BITS'(slot_next)][95:48];
      slot_phase    <= shadow_phase[INDEX_BITS'(slot_next)];
      slot_delay    <= shadow_delay[INDEX_BITS'(slot_next)];
      slot_rate     <= shadow_rate[INDEX_BITS'(slot_next)];
      slot_in_index <= round_index;
    end
  end

  // ==========================================================================
  // Update window
  // ==========================================================================
  // Block ends are a block fill apart (8192 input samples) and a window lasts
  // UPDATE_DELAY advances, so one window and one pending set serve all
  // landers.
  //
  // The application point is the lander's advance for input sample
  // blk_end_index + UPDATE_DELAY (mod 2^32), made in that sample's round
  // after its slot has read d1. The correction is added right after that
  // advance, so sample blk_end_index + UPDATE_DELAY + 1 is the first to carry
  // it. When the block end reaches the context has no effect on the point.
  //
  // window_count is the measured count of the lander's advances since the
  // block's last sample. The first advance seen takes it from the index
  // distance and later ones add one, so a gap inside the window shows up as a
  // logged offset below UPDATE_DELAY.
  //
  // An epoch load of the lander after the block's last sample and up to the
  // application point cancels the update. A load made before the block end
  // reached the context is found from the lander's last load index.

  logic                   window_open;
  logic                   window_fresh;
  logic                   window_synced;
  logic [LANDER_BITS-1:0] window_lander;
  logic [31:0]            window_end;
  logic [7:0]             window_count;
  logic                   window_pending;
  logic                   window_cancelled;
  logic                   window_missed;
  logic [7:0]             window_offset;
  logic [31:0]            window_index;
  logic [95:0]            pending_corr1;
  logic [63:0]            pending_corr2;
  logic [17:0]            pending_residual;

  logic                   update_slot_valid;
  logic [LANDER_BITS-1:0] update_slot_lander;
  logic [2:0]             update_slot_kind;
  logic [7:0]             update_slot_offset;
  logic [15:0]            update_slot_value;
  logic [31:0]            update_slot_index;
  logic                   update_slot_take;

  // Advance engine signals used here
  logic                   engine_high;
  logic                   engine_apply;
  logic [LANDER_BITS-1:0] engine_lander;
  logic                   advance_done;
  logic                   window_advance;
  logic                   window_due;
  logic                   apply_start;
  logic                   window_epoch;
  logic                   early_load;
  logic                   update_here;
  logic                   update_late;
  logic [31:0]            since_end;
  logic [31:0]            load_since_end;
  logic [7:0]             advance_count;
  logic [7:0]             epoch_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]            residual_now;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [7:0] clamp_count(input logic [31:0] value);
    return (value > 32'd255) ? 8'hff : value[7:0];
  endfunction

  assign since_end      = round_index - window_end;
  assign load_since_end = load_index[INDEX_BITS'(window_lander)] - window_end;

  assign advance_done   = engine_active && engine_high && !engine_apply;
  assign window_advance = advance_done && window_open && (engine_lander == window_lander);
  assign advance_count  = !window_synced          ? clamp_count(since_end) :
                          (window_count == 8'hff) ? 8'hff : window_count + 8'd1;
  assign epoch_count    = window_synced ? window_count : clamp_count(since_end - 32'd1);

  assign update_here  = upd_valid && window_open && (upd_lander == window_lander);
  assign update_late  = upd_valid && window_cancelled && window_missed && (upd_lander == window_lander);
  assign early_load   = window_fresh && !blk_end_valid && (load_age[INDEX_BITS'(window_lander)] != AGE_OLD)
                        && !load_since_end[31] && (load_since_end != 32'd0);
  assign window_epoch = slot_epoch && window_open && (slot_next == window_lander);
  assign window_due   = window_advance && !blk_end_valid && !early_load
                        && !since_end[31] && (since_end >= 32'(UPDATE_DELAY));
  assign apply_start  = window_due && (window_pending || update_here);
  assign residual_now = window_pending ? pending_residual : upd_residual;

  // Window state and log slot valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open       <= 1'b0;
      window_fresh      <= 1'b0;
      window_synced     <= 1'b0;
      window_pending    <= 1'b0;
      window_cancelled  <= 1'b0;
      window_missed     <= 1'b0;
      update_slot_valid <= 1'b0;
      late_update       <= 1'b0;
    end else begin
      if (update_slot_take) begin
        update_slot_valid <= 1'b0;
      end

      window_fresh <= 1'b0;

      // From release 1.1 the late flags are one-cycle strobes, held in
      // STATUS by the register file until written clear.
      late_update  <= 1'b0;

      if (blk_end_valid) begin
        window_open      <= 1'b1;
        window_fresh     <= 1'b1;
        window_synced    <= 1'b0;
        window_pending   <= 1'b0;
        window_cancelled <= 1'b0;
        window_missed    <= 1'b0;
      end else if (early_load) begin
        window_open <= 1'b0;
        if (update_here) begin
          update_slot_valid <= 1'b1;
        end else begin
          window_cancelled <= 1'b1;
        end
      end else if (window_epoch) begin
        window_open <= 1'b0;
        if (window_pending || update_here) begin
          window_pending    <= 1'b0;
          update_slot_valid <= 1'b1;
        end else begin
          window_cancelled <= 1'b1;
        end
      end else if (window_due) begin
        window_open <= 1'b0;
        if (window_pending || update_here) begin
          window_pending    <= 1'b0;
          update_slot_valid <= 1'b1;
        end else begin
          window_cancelled <= 1'b1;
          window_missed    <= 1'b1;
        end
      end else begin
        if (window_advance) begin
          window_synced <= 1'b1;
        end

        // Nothing pending at the application point is normal (closed loop
        // off, update skipped). Only an update that turns up afterwards is
        // late.
        if (upd_valid) begin
          if (window_cancelled && upd_lander == window_lander) begin
            window_cancelled  <= 1'b0;
            window_missed     <= 1'b0;
            late_update       <= window_missed;
            update_slot_valid <= 1'b1;
          end else if (window_open && upd_lander == window_lander) begin
            window_pending <= 1'b1;
          end else begin
            update_slot_valid <= 1'b1;
          end
        end
      end
    end
  end

  // Window position and update counts, on the gated clock
  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_lander <= '0;
      window_end    <= '0;
      window_count  <= '0;
      window_offset <= '0;
      window_index  <= '0;
      for (int lander = 0; lander < LANDERS; lander++) begin
        updates[lander] <= '0;
      end
    end else if (blk_end_valid) begin
      window_lander <= blk_end_lander;
      window_end    <= blk_end_index;
      window_count  <= '0;
    end else if (early_load) begin
      if (!update_here) begin
        window_offset <= clamp_count(load_since_end - 32'd1);
        window_index  <= load_index[INDEX_BITS'(window_lander)];
      end
    end else if (window_epoch) begin
      if (!(window_pending || update_here)) begin
        window_offset <= epoch_count;
        window_index  <= round_index;
      end
    end else if (window_due) begin
      window_count <= advance_count;
      if (window_pending || update_here) begin
        updates[INDEX_BITS'(window_lander)] <= updates[INDEX_BITS'(window_lander)] + 32'd1;
      end else begin
        window_offset <= advance_count;
        window_index  <= round_index;
      end
    end else if (window_advance) begin
      window_count <= advance_count;
    end
  end

  // Log slot entry, on the gated clock
  always_ff @(posedge clk_update_slot or negedge rst_n) begin
    if (!rst_n) begin
      update_slot_lander <= '0;
      update_slot_kind   <= '0;
      update_slot_offset <= '0;
      update_slot_value  <= '0;
      update_slot_index  <= '0;
    end else if (!blk_end_valid) begin
      if (early_load) begin
        if (update_here) begin
          update_slot_lander <= window_lander;
          update_slot_kind   <= KIND_CANCELLED;
          update_slot_offset <= clamp_count(load_since_end - 32'd1);
          update_slot_value  <= upd_residual[17:2];
          update_slot_index  <= load_index[INDEX_BITS'(window_lander)];
        end
      end else if (window_epoch) begin
        if (window_pending || update_here) begin
          update_slot_lander <= window_lander;
          update_slot_kind   <= KIND_CANCELLED;
          update_slot_offset <= epoch_count;
          update_slot_value  <= residual_now[17:2];
          update_slot_index  <= round_index;
        end
      end else if (window_due) begin
        if (window_pending || update_here) begin
          update_slot_lander <= window_lander;
          update_slot_kind   <= KIND_UPDATE;
          update_slot_offset <= advance_count;
          update_slot_value  <= residual_now[17:2];
          update_slot_index  <= round_index;
        end
      end else if (upd_valid) begin
        if (window_cancelled && upd_lander == window_lander) begin
          update_slot_lander <= upd_lander;
          update_slot_kind   <= KIND_CANCELLED;
          update_slot_offset <= window_offset;
          update_slot_value  <= upd_residual[17:2];
          update_slot_index  <= window_index;
        end else if (!(window_open && upd_lander == window_lander)) begin
          update_slot_lander <= upd_lander;
          update_slot_kind   <= KIND_CANCELLED;
          update_slot_offset <= ORPHAN_OFFSET;
          update_slot_value  <= upd_residual[17:2];
          update_slot_index  <= round_index;
        end
      end
    end
  end

  // Pending correction, on the gated clock
  always_ff @(posedge clk_pending or negedge rst_n) begin
    if (!rst_n) begin
      pending_corr1    <= '0;
      pending_corr2    <= '0;
      pending_residual <= '0;
    end else if (update_here) begin
      pending_corr1    <= upd_corr1;
      pending_corr2    <= upd_corr2;
      pending_residual <= upd_residual;
    end
  end

  // ==========================================================================
  // Advance engine
  // ==========================================================================
  // One shared 48-bit and one 32-bit adder. Each operation takes a low half
  // and a high half cycle with the carries registered between them.
  //   advance: d1 += sext(d2); d2 += sext(d3)   (both from the old values)
  //   apply:   d1 += corr1;    d2 += corr2
  // Lander k's slot reads d1 at round cycle k+1, before its advance starts at
  // round cycle 2k+2 or later.

  logic        carry_d1;
  logic        carry_d2;
  logic [47:0] add_d1_a;
  logic [47:0] add_d1_b;
  logic [31:0] add_d2_a;
  logic [31:0] add_d2_b;
  logic [48:0] add_d1_sum;
  logic [32:0] add_d2_sum;
  logic        engine_last;

  logic signed [95:0] engine_d1;
  logic signed [63:0] engine_d2;
  logic signed [47:0] engine_d3;

  assign engine_d1 = d1[INDEX_BITS'(engine_lander)];
  assign engine_d2 = d2[INDEX_BITS'(engine_lander)];
  assign engine_d3 = d3[INDEX_BITS'(engine_lander)];

  always_comb begin
    if (!engine_high) begin
      add_d1_a = engine_d1[47:0];
      add_d2_a = engine_d2[31:0];
      add_d1_b = engine_apply ? pending_corr1[47:0] : engine_d2[47:0];
      add_d2_b = engine_apply ? pending_corr2[31:0] : engine_d3[31:0];
    end else begin
      add_d1_a = engine_d1[95:48];
      add_d2_a = engine_d2[63:32];
      add_d1_b = engine_apply ? pending_corr1[95:48] : {{32{engine_d2[63]}}, engine_d2[63:48]};
      add_d2_b = engine_apply ? pending_corr2[63:32] : {{16{engine_d3[47]}}, engine_d3[47:32]};
    end
  end

  assign add_d1_sum  = {1'b0, add_d1_a} + {1'b0, add_d1_b} + {48'd0, engine_high & carry_d1};
  assign add_d2_sum  = {1'b0, add_d2_a} + {1'b0, add_d2_b} + {32'd0, engine_high & carry_d2};
  assign engine_last = (engine_lander == LANDER_BITS'(LANDERS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_high   <= 1'b0;
      engine_apply  <= 1'b0;
      engine_lander <= '0;
      carry_d1      <= 1'b0;
      carry_d2      <= 1'b0;
    end else begin
      if (slot_active && slot_next == '0) begin
        engine_active <= 1'b1;
        engine_high   <= 1'b0;
        engine_apply  <= 1'b0;
        engine_lander <= '0;
      end else if (engine_active) begin
        if (!engine_high) begin
          engine_high <= 1'b1;
          carry_d1    <= add_d1_sum[48];
          carry_d2    <= add_d2_sum[32];
        end else begin
          engine_high <= 1'b0;
          if (apply_start) begin
            engine_apply <= 1'b1;
          end else begin
            engine_apply <= 1'b0;
            if (engine_last) begin
              engine_active <= 1'b0;
            end else begin
              engine_lander <= engine_lander + LANDER_BITS'(1);
            end
          end
        end
      end
    end
  end

  // Coefficient registers, on each lander's gated clock
  for (genvar lander = 0; lander < LANDERS; lander++) begin : g_poly
    always_ff @(posedge clk_poly[lander] or negedge rst_n) begin
      if (!rst_n) begin
        d1[lander] <= '0;
        d2[lander] <= '0;
      end else if (epoch_here[lander]) begin
        d1[lander] <= {shadow_d1[lander], 48'd0};
        d2[lander] <= {shadow_d2[lander], 16'd0};
      end else if (!engine_high) begin
        d1[lander][47:0] <= add_d1_sum[47:0];
        d2[lander][31:0] <= add_d2_sum[31:0];
      end else begin
        d1[lander][95:48] <= add_d1_sum[47:0];
        d2[lander][63:32] <= add_d2_sum[31:0];
      end
    end
  end

  // ==========================================================================
  // Epoch loader and schedule port
  // ==========================================================================
  // Port order: scrub, clear of a freed set's valid word, set fetch,
  // valid-word poll, then the ring. A read returns three cycles after its
  // decision (output register, macro, wrapper register).

  access_kind_t           decide_kind;
  logic                   decide_men;
  logic                   decide_wen;
  logic [7:0]             decide_addr;
  logic [47:0]            decide_din;
  logic [LANDER_BITS-1:0] decide_lander;
  logic [2:0]             decide_word;
  logic                   decide_error;

  access_kind_t           track_kind   [3];
  logic [LANDER_BITS-1:0] track_lander [3];
  logic [2:0]             track_word   [3];
  logic                   track_error  [3];

  logic                   fetch_active;
  logic [LANDER_BITS-1:0] fetch_lander;
  logic [2:0]             fetch_word;
  logic                   fetch_issued;
  logic                   poll_busy;
  logic [2:0]             poll_timer;
  logic [LANDER_BITS-1:0] poll_lander;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT,
    RING_RELEASE
  } ring_state_t;

  ring_state_t            ring_state;

  logic                   scrub_active;
  logic [SET_BITS-1:0]    scrub_set;
  logic                   clear_any;
  logic [LANDER_BITS-1:0] clear_lander;
  logic                   poll_go;
  logic                   ring_go;
  logic                   ring_refused;
  logic [SET_BITS-1:0]    ring_set;

  assign ring_set = tab_addr[7:3];

  // Schedule scrub
  // The schedule SRAM powers up random, so word 7 of every set is cleared
  // before the loader starts, to keep a stray 8'hA5 from passing as valid.
  // A core reset alone invalidates every set, so the host must reload the schedule after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_active <= 1'b1;
      scrub_set    <= '0;
    end else if (scrub_active) begin
      scrub_set <= scrub_set + SET_BITS'(1);
      if (scrub_set == SET_BITS'(SETS - 1)) begin
        scrub_active <= 1'b0;
      end
    end
  end

  always_comb begin
    clear_any    = 1'b0;
    clear_lander = '0;
    for (int lander = LANDERS - 1; lander >= 0; lander--) begin
      if (clear_pending[lander]) begin
        clear_any    = 1'b1;
        clear_lander = LANDER_BITS'(lander);
      end
    end
  end

  // DR-01: a write to the active set, the set in the shadow (fetching or
  // copied) or a set whose valid word is still to be cleared is refused.
  always_comb begin
    ring_refused = 1'b0;
    for (int lander = 0; lander < LANDERS; lander++) begin
      if (active_valid[lander] && ring_set == active_set[lander]) begin
        ring_refused = 1'b1;
      end
      if (shadow_state[lander] != SHADOW_EMPTY && ring_set == next_set[lander]) begin
        ring_refused = 1'b1;
      end
      if (clear_pending[lander] && ring_set == clear_set[lander]) begin
        ring_refused = 1'b1;
      end
    end
    ring_refused = ring_refused && tab_we;
  end

  // An index past the last lander reads as a full shadow, so the shadow
  // array is never read out of range and nothing is polled for it.
  assign poll_go = !scrub_active && !clear_any && !fetch_active && !poll_busy && (poll_timer == 3'd0)
                   && (poll_lander < LANDER_BITS'(LANDERS))
                   && (shadow_state[INDEX_BITS'(poll_lander)] == SHADOW_EMPTY);
  assign ring_go = !scrub_active && !clear_any && !(fetch_active && !fetch_issued) && !poll_go
                   && (ring_state == RING_IDLE) && tab_sched_req;

  always_comb begin
    decide_kind   = ACCESS_NONE;
    decide_men    = 1'b0;
    decide_wen    = 1'b0;
    decide_addr   = '0;
    decide_din    = '0;
    decide_lander = '0;
    decide_word   = '0;
    decide_error  = 1'b0;
    if (scrub_active) begin
      decide_men  = 1'b1;
      decide_wen  = 1'b1;
      decide_addr = {scrub_set, 3'd7};
    end else if (clear_any) begin
      decide_men  = 1'b1;
      decide_wen  = 1'b1;
      decide_addr = {clear_set[INDEX_BITS'(clear_lander)], 3'd7};
    end else if (fetch_active && !fetch_issued) begin
      decide_kind   = ACCESS_FETCH;
      decide_men    = 1'b1;
      decide_addr   = {next_set[INDEX_BITS'(fetch_lander)], fetch_word};
      decide_lander = fetch_lander;
      decide_word   = fetch_word;
    end else if (poll_go) begin
      decide_kind   = ACCESS_POLL;
      decide_men    = 1'b1;
      decide_addr   = {next_set[INDEX_BITS'(poll_lander)], 3'd7};
      decide_lander = poll_lander;
    end else if (ring_go) begin
      decide_kind  = ACCESS_RING;
      decide_men   = !ring_refused;
      decide_wen   = tab_we;
      decide_addr  = tab_addr;
      decide_din   = tab_wdata;
      decide_error = ring_refused;
    end
  end

  // Port registers and return tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_men  <= 1'b0;
      sched_wen  <= 1'b0;
      sched_addr <= '0;
      sched_din  <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        track_kind[stage]   <= ACCESS_NONE;
        track_lander[stage] <= '0;
        track_word[stage]   <= '0;
        track_error[stage]  <= 1'b0;
      end
    end else begin
      sched_men       <= decide_men;
      sched_wen       <= decide_wen;
      sched_addr      <= decide_addr;
      sched_din       <= decide_din;
      track_kind[0]   <= decide_kind;
      track_lander[0] <= decide_lander;
      track_word[0]   <= decide_word;
      track_error[0]  <= decide_error;
      for (int stage = 1; stage < 3; stage++) begin
        track_kind[stage]   <= track_kind[stage-1];
        track_lander[stage] <= track_lander[stage-1];
        track_word[stage]   <= track_word[stage-1];
        track_error[stage]  <= track_error[stage-1];
      end
    end
  end

  // Ring handshake
  // The acknowledge is one cycle. The request is ignored for one cycle after
  // it, while the register side drops it. During the scrub a request gets the
  // error status at once, because its 32 writes outlast the ring's answer
  // time of 16 core cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_state    <= RING_IDLE;
      tab_sched_ack <= 1'b0;
      tab_sched_err <= 1'b0;
    end else begin
      tab_sched_ack <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (scrub_active && tab_sched_req) begin
            ring_state    <= RING_RELEASE;
            tab_sched_ack <= 1'b1;
            tab_sched_err <= 1'b1;
          end else if (ring_go && tab_we) begin
            // A write is acknowledged from the decision that drives the SRAM
            // strobes, so the SRAM write and the register side take the same
            // clock edge and a core reset stops both or neither.
            ring_state    <= RING_RELEASE;
            tab_sched_ack <= 1'b1;
            tab_sched_err <= ring_refused;
          end else if (ring_go) begin
            ring_state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (track_kind[2] == ACCESS_RING) begin
            ring_state    <= RING_RELEASE;
            tab_sched_ack <= 1'b1;
            tab_sched_err <= track_error[2];
          end
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Ring read data, on the gated clock
  always_ff @(posedge clk_ring_data or negedge rst_n) begin
    if (!rst_n) begin
      tab_sched_rdata <= '0;
    end else if (ring_state == RING_IDLE) begin
      if (scrub_active && tab_sched_req) begin
        tab_sched_rdata <= '0;
      end else if (ring_go && tab_we) begin
        tab_sched_rdata <= '0;
      end
    end else if (ring_state == RING_WAIT) begin
      if (track_kind[2] == ACCESS_RING) begin
        tab_sched_rdata <= sched_dout;
      end
    end
  end

  // Poll and fetch sequencing
  logic                poll_hit;
  logic [7:0]          poll_addr;
  logic                poll_overwritten;
  logic                poll_word_written;

  // A write to the polled valid word between the poll's issue and its return
  // has been executed and answered, so the data read before it is stale and
  // the hit is dropped. The set is polled again.
  assign poll_word_written = decide_men && decide_wen && (decide_addr == poll_addr);

  assign poll_hit = (track_kind[2] == ACCESS_POLL) && (sched_dout[47:40] == SET_VALID_MARK)
                    && !poll_overwritten && !poll_word_written
                    && (track_lander[2] < LANDER_BITS'(LANDERS))
                    && (shadow_state[INDEX_BITS'(track_lander[2])] == SHADOW_EMPTY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poll_addr        <= '0;
      poll_overwritten <= 1'b0;
    end else if (decide_kind == ACCESS_POLL) begin
      poll_addr        <= decide_addr;
      poll_overwritten <= 1'b0;
    end else if (poll_word_written) begin
      poll_overwritten <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_lander <= '0;
      fetch_word   <= '0;
      fetch_issued <= 1'b0;
      poll_busy    <= 1'b0;
      poll_timer   <= '0;
      poll_lander  <= '0;
    end else begin
      if (poll_timer != 3'd0) begin
        poll_timer <= poll_timer - 3'd1;
      end
      if (!scrub_active && !clear_any && !fetch_active && !poll_busy && poll_timer == 3'd0) begin
        poll_timer  <= 3'(POLL_INTERVAL - 1);
        poll_busy   <= poll_go;
        poll_lander <= (poll_lander == LANDER_BITS'(LANDERS - 1)) ? '0 : poll_lander + LANDER_BITS'(1);
      end
      if (track_kind[2] == ACCESS_POLL) begin
        poll_busy <= 1'b0;
        if (poll_hit) begin
          fetch_active <= 1'b1;
          fetch_lander <= track_lander[2];
          fetch_word   <= '0;
          fetch_issued <= 1'b0;
        end
      end
      if (decide_kind == ACCESS_FETCH) begin
        fetch_word <= fetch_word + 3'd1;
        if (fetch_word == 3'd6) begin
          fetch_issued <= 1'b1;
        end
      end
      if (track_kind[2] == ACCESS_FETCH && track_word[2] == 3'd6) begin
        fetch_active <= 1'b0;
      end
    end
  end

  // Set ownership and epoch flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_epoch <= 1'b0;
      for (int lander = 0; lander < LANDERS; lander++) begin
        shadow_state[lander]  <= SHADOW_EMPTY;
        active_valid[lander]  <= 1'b0;
        clear_pending[lander] <= 1'b0;
        epoch_log[lander]     <= 1'b0;
        load_age[lander]      <= AGE_OLD;
      end
    end else begin
      late_epoch <= 1'b0;
      for (int lander = 0; lander < LANDERS; lander++) begin
        if (poll_hit && track_lander[2] == LANDER_BITS'(lander)) begin
          shadow_state[lander] <= SHADOW_FETCHING;
        end

        if (track_kind[2] == ACCESS_FETCH && track_lander[2] == LANDER_BITS'(lander) && track_word[2] == 3'd6) begin
          shadow_state[lander] <= SHADOW_COPIED;
        end

        if (log_take_epoch && log_epoch_lander == LANDER_BITS'(lander)) begin
          epoch_log[lander] <= 1'b0;
        end

        if (data_pop && load_age[lander] != AGE_OLD) begin
          load_age[lander] <= load_age[lander] + AGE_BITS'(1);
        end

        if (clear_any && clear_lander == LANDER_BITS'(lander)) begin
          clear_pending[lander] <= 1'b0;
        end

        if (slot_epoch && slot_next == LANDER_BITS'(lander)) begin
          shadow_state[lander] <= SHADOW_EMPTY;
          active_valid[lander] <= 1'b1;
          epoch_log[lander]    <= 1'b1;
          load_age[lander]     <= '0;
          if (active_valid[lander]) begin
            clear_pending[lander] <= 1'b1;
          end
          if (epoch_late[lander]) begin
            late_epoch <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar lander = 0; lander < LANDERS; lander++) begin : g_sets
    localparam logic [SET_BITS-1:0] FIRST_SET = SET_BITS'(lander * SETS_PER_LANDER);
    localparam logic [SET_BITS-1:0] LAST_SET  = SET_BITS'(lander * SETS_PER_LANDER + SETS_PER_LANDER - 1);

    // Shadow copy, on the lander's gated clock
    always_ff @(posedge clk_shadow[lander] or negedge rst_n) begin
      if (!rst_n) begin
        shadow_epoch[lander] <= '0;
        shadow_phase[lander] <= '0;
        shadow_d1[lander]    <= '0;
        shadow_d2[lander]    <= '0;
        shadow_d3[lander]    <= '0;
        shadow_delay[lander] <= '0;
        shadow_rate[lander]  <= '0;
      end else begin
        case (track_word[2])
          3'd0:    shadow_epoch[lander] <= sched_dout[31:0];
          3'd1:    shadow_phase[lander] <= sched_dout;
          3'd2:    shadow_d1[lander]    <= sched_dout;
          3'd3:    shadow_d2[lander]    <= sched_dout;
          3'd4:    shadow_d3[lander]    <= sched_dout;
          3'd5:    shadow_delay[lander] <= sched_dout[31:0];
          default: shadow_rate[lander]  <= sched_dout;
        endcase
      end
    end

    // Epoch load, on the lander's gated clock
    always_ff @(posedge clk_epoch[lander] or negedge rst_n) begin
      if (!rst_n) begin
        d3[lander]          <= '0;
        active_set[lander]  <= FIRST_SET;
        next_set[lander]    <= FIRST_SET;
        clear_set[lander]   <= '0;
        epoch_loads[lander] <= '0;
        load_index[lander]  <= '0;
      end else begin
        d3[lander]          <= shadow_d3[lander];
        active_set[lander]  <= next_set[lander];
        next_set[lander]    <= (next_set[lander] == LAST_SET) ? FIRST_SET : next_set[lander] + SET_BITS'(1);
        epoch_loads[lander] <= epoch_loads[lander] + 24'd1;
        load_index[lander]  <= round_index;
        if (active_valid[lander]) begin
          clear_set[lander] <= active_set[lander];
        end
      end
    end

    assign lander_loaded[lander] = active_valid[lander];
  end

  // ==========================================================================
  // Log requests
  // ==========================================================================
  // The update entry goes first, then epoch entries from the lowest lander.
  // Epoch entries are best effort. Each lander holds only its newest one, so
  // a log held off for long never stalls the rounds.

  assign log_free         = !log_valid || log_ready;
  assign update_slot_take = log_free && update_slot_valid;

  always_comb begin
    log_take_epoch    = 1'b0;
    log_epoch_lander  = '0;
    epoch_log_waiting = 1'b0;
    for (int lander = LANDERS - 1; lander >= 0; lander--) begin
      if (epoch_log[lander]) begin
        log_take_epoch    = log_free && !update_slot_valid;
        log_epoch_lander  = LANDER_BITS'(lander);
        epoch_log_waiting = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else if (update_slot_take || log_take_epoch) begin
      log_valid <= 1'b1;
    end else if (log_ready) begin
      log_valid <= 1'b0;
    end
  end

  // Log entry, on the gated clock
  always_ff @(posedge clk_log or negedge rst_n) begin
    if (!rst_n) begin
      log_lander <= '0;
      log_kind   <= '0;
      log_offset <= '0;
      log_value  <= '0;
      log_index  <= '0;
    end else if (update_slot_take) begin
      log_lander <= update_slot_lander;
      log_kind   <= update_slot_kind;
      log_offset <= update_slot_offset;
      log_value  <= update_slot_value;
      log_index  <= update_slot_index;
    end else if (log_take_epoch) begin
      log_lander <= log_epoch_lander;
      log_kind   <= KIND_EPOCH;
      log_offset <= 8'(active_set[INDEX_BITS'(log_epoch_lander)]);
      log_value  <= '0;
      log_index  <= load_index[INDEX_BITS'(log_epoch_lander)];
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_comb begin
    for (int lander = 0; lander < LANDERS; lander++) begin
      epoch_status[lander*32 +: 32] = {epoch_loads[lander], 3'd0, active_set[lander]};
      update_count[lander*32 +: 32] = updates[lander];
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  // Each enable is the OR of every load condition of its bank, or a wider
  // condition taken straight from registers where the exact one is deep.
  // Every gate is also open in reset, because a simulator that starts with
  // the reset already low gives no reset edge, and a closed bank would then
  // keep its start values.

  // Lander banks
  for (genvar lander = 0; lander < LANDERS; lander++) begin : g_lander_gates
    assign epoch_here[lander]  = slot_active && (slot_next == LANDER_BITS'(lander)) && epoch_due[lander];
    assign engine_here[lander] = engine_active && (engine_lander == LANDER_BITS'(lander));
    assign fetch_here[lander]  = (track_kind[2] == ACCESS_FETCH) && (track_lander[2] == LANDER_BITS'(lander));

    olr_clock_gate u_gate_poly (
      .clk         (clk),
      .enable      (epoch_here[lander] || engine_here[lander] || !rst_n),
      .test_enable (scan_en),
      .clk_out     (clk_poly[lander])
    );

    olr_clock_gate u_gate_epoch (
      .clk         (clk),
      .enable      (epoch_here[lander] || !rst_n),
      .test_enable (scan_en),
      .clk_out     (clk_epoch[lander])
    );

    olr_clock_gate u_gate_shadow (
      .clk         (clk),
      .enable      (fetch_here[lander] || !rst_n),
      .test_enable (scan_en),
      .clk_out     (clk_shadow[lander])
    );
  end

  // Round sample, ahead of the word that starts the round
  olr_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (round_ready || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_sample)
  );

  // Slot cycles, the one after, and every cycle before the first round
  olr_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (slot_valid || (slot_next != LANDER_BITS'(LANDERS)) || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_slot)
  );

  // Update window
  olr_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (blk_end_valid || window_open || window_fresh || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_window)
  );

  // Log slot entry
  olr_clock_gate u_gate_update_slot (
    .clk         (clk),
    .enable      (upd_valid || window_pending || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_update_slot)
  );

  // Pending correction
  olr_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (upd_valid || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_pending)
  );

  // Log entry
  olr_clock_gate u_gate_log (
    .clk         (clk),
    .enable      (update_slot_valid || epoch_log_waiting || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_log)
  );

  // Ring read data
  olr_clock_gate u_gate_ring_data (
    .clk         (clk),
    .enable      (tab_sched_req || (ring_state == RING_WAIT) || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_ring_data)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  always @(posedge clk) begin : check_engine_ends_in_round
    if (rst_n && (slot_active && slot_next == '0)) begin
      assert (!engine_active)
        else $error("olr_context: advance engine still busy when a round starts");
    end
  end

  always @(posedge clk) begin : check_one_window
    if (rst_n && blk_end_valid) begin
      assert (!window_open)
        else $error("olr_context: block end while an update window is open");
    end
  end

  always @(posedge clk) begin : check_block_end_recent
    if (rst_n && window_fresh) begin
      assert (!since_end[31] && since_end < 32'(AGE_OLD))
        else $error("olr_context: block end reached the context too late");
    end
  end

  always @(posedge clk) begin : check_update_in_time
    if (rst_n) begin
      assert (!update_late)
        else $error("olr_context: update arrived after its application point");
    end
  end

  // The branches of the update window that write the log slot, in their
  // priority order. An epoch load or an application point with nothing
  // pending writes nothing, and may come while the slot still waits.
  logic update_slot_write;

  always_comb begin
    update_slot_write = 1'b0;
    if (blk_end_valid) begin
      update_slot_write = 1'b0;
    end else if (early_load) begin
      update_slot_write = update_here;
    end else if (window_epoch || window_due) begin
      update_slot_write = window_pending || update_here;
    end else if (upd_valid) begin
      update_slot_write = (window_cancelled && upd_lander == window_lander)
                          || !(window_open && upd_lander == window_lander);
    end
  end

  always @(posedge clk) begin : check_update_slot_free
    if (rst_n && update_slot_write) begin
      assert ((!update_slot_valid || update_slot_take))
        else $error("olr_context: log entry of an update lost");
    end
  end

  always @(posedge clk) begin : check_round_spacing
    if (rst_n && data_pop) begin
      assert ((round_age >= 5'(ROUND_CYCLES)))
        else $error("olr_context: round started early");
    end
  end
`endif

endmodule
