// ============================================================================
// context_banks.sv
// Bank enables held against the release 1.1 context
// ============================================================================

// Bound into the release 1.1 module, so every enable below is written on its
// own signals. BANK_<NAME> selects the bank, BAD the weakened enable.

module context_banks
  import olr_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,

  // Round and slots
  input logic [4:0]             round_age,
  input logic                   slot_active,
  input logic [LANDER_BITS-1:0] slot_next,
  input logic                   slot_epoch,
  input logic                   slot_valid,
  input logic [LANDER_BITS-1:0] slot_lander,
  input logic [15:0]            slot_i,
  input logic [15:0]            slot_q,
  input logic [47:0]            slot_freq,
  input logic [47:0]            slot_phase,
  input logic [31:0]            slot_delay,
  input logic [47:0]            slot_rate,
  input logic [31:0]            slot_in_index,
  input logic [31:0]            round_index,
  input logic [15:0]            sample_i,
  input logic [15:0]            sample_q,
  input logic                   epoch_due [LANDERS],

  // Advance engine and lander state
  input logic                   engine_active,
  input logic [LANDER_BITS-1:0] engine_lander,
  input logic signed [95:0]     d1 [LANDERS],
  input logic signed [63:0]     d2 [LANDERS],
  input logic signed [47:0]     d3 [LANDERS],
  input logic [4:0]             active_set  [LANDERS],
  input logic [4:0]             next_set    [LANDERS],
  input logic [4:0]             clear_set   [LANDERS],
  input logic [23:0]            epoch_loads [LANDERS],
  input logic [31:0]            load_index  [LANDERS],
  input logic                   epoch_log   [LANDERS],

  // Schedule returns
  input logic [1:0]             return_kind,
  input logic [LANDER_BITS-1:0] return_lander,
  input logic [1:0]             early_kind,
  input logic [LANDER_BITS-1:0] early_lander,
  input logic [31:0]            shadow_epoch [LANDERS],
  input logic [47:0]            shadow_phase [LANDERS],
  input logic [47:0]            shadow_d1    [LANDERS],
  input logic [47:0]            shadow_d2    [LANDERS],
  input logic [47:0]            shadow_d3    [LANDERS],
  input logic [31:0]            shadow_delay [LANDERS],
  input logic [47:0]            shadow_rate  [LANDERS],

  // Update window
  input logic                   blk_end_valid,
  input logic                   upd_valid,
  input logic                   window_open,
  input logic                   window_fresh,
  input logic                   window_pending,
  input logic [LANDER_BITS-1:0] window_lander,
  input logic [31:0]            window_end,
  input logic [7:0]             window_count,
  input logic [7:0]             window_offset,
  input logic [31:0]            window_index,
  input logic [31:0]            updates [LANDERS],
  input logic                   update_slot_valid,
  input logic [LANDER_BITS-1:0] update_slot_lander,
  input logic [2:0]             update_slot_kind,
  input logic [7:0]             update_slot_offset,
  input logic [15:0]            update_slot_value,
  input logic [31:0]            update_slot_index,
  input logic [95:0]            pending_corr1,
  input logic [63:0]            pending_corr2,
  input logic [17:0]            pending_residual,

  // Log and ring
  input logic [LANDER_BITS-1:0] log_lander,
  input logic [2:0]             log_kind,
  input logic [7:0]             log_offset,
  input logic [15:0]            log_value,
  input logic [31:0]            log_index,
  input logic                   tab_sched_req,
  input logic [1:0]             ring_state,
  input logic [47:0]            tab_sched_rdata
);

  localparam int INDEX_BITS = (LANDERS > 1) ? $clog2(LANDERS) : 1;

  localparam logic [1:0] ACCESS_FETCH = 2'd2;
  localparam logic [1:0] RING_WAIT    = 2'd1;

  // ------------------------------------------------------------------------
  // Lander conditions
  // ------------------------------------------------------------------------

  logic epoch_here  [LANDERS];
  logic engine_here [LANDERS];
  logic fetch_here  [LANDERS];
  logic epoch_log_waiting;

  for (genvar lander = 0; lander < LANDERS; lander++) begin : g_condition
    assign epoch_here[lander]  = slot_active && (slot_next == LANDER_BITS'(lander)) && epoch_due[lander];
    assign engine_here[lander] = engine_active && (engine_lander == LANDER_BITS'(lander));
    assign fetch_here[lander]  = (return_kind == ACCESS_FETCH) && (return_lander == LANDER_BITS'(lander));
  end

  logic [LANDERS*32-1:0] updates_all;

  always_comb begin
    for (int lander = 0; lander < LANDERS; lander++) begin
      updates_all[lander*32 +: 32] = updates[lander];
    end
  end

  always_comb begin
    epoch_log_waiting = 1'b0;
    for (int lander = 0; lander < LANDERS; lander++) begin
      epoch_log_waiting = epoch_log_waiting || epoch_log[lander];
    end
  end

  // ------------------------------------------------------------------------
  // Lander banks
  // ------------------------------------------------------------------------

  for (genvar lander = 0; lander < LANDERS; lander++) begin : g_lander
`ifdef BANK_POLY
    // Bad copy: the epoch load is left out
`ifdef BAD
    context_hold #(.WIDTH(160)) u_poly (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (engine_here[lander]),
      .state  ({d1[lander], d2[lander]})
    );
`else
    context_hold #(.WIDTH(160)) u_poly (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (epoch_here[lander] || engine_here[lander]),
      .state  ({d1[lander], d2[lander]})
    );
`endif
`endif

`ifdef BANK_EPOCH
    // Bad copy: every lander looks at the epoch flag of lander 0
`ifdef BAD
    context_hold #(.WIDTH(119)) u_epoch (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (slot_active && (slot_next == LANDER_BITS'(lander)) && epoch_due[0]),
      .state  ({d3[lander], active_set[lander], next_set[lander], clear_set[lander],
                epoch_loads[lander], load_index[lander]})
    );
`else
    context_hold #(.WIDTH(119)) u_epoch (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (epoch_here[lander]),
      .state  ({d3[lander], active_set[lander], next_set[lander], clear_set[lander],
                epoch_loads[lander], load_index[lander]})
    );
`endif
`endif

`ifdef BANK_SHADOW
    // Bad copy: the return is taken one stage early
`ifdef BAD
    context_hold #(.WIDTH(304)) u_shadow (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable ((early_kind == ACCESS_FETCH) && (early_lander == LANDER_BITS'(lander))),
      .state  ({shadow_epoch[lander], shadow_phase[lander], shadow_d1[lander], shadow_d2[lander],
                shadow_d3[lander], shadow_delay[lander], shadow_rate[lander]})
    );
`else
    context_hold #(.WIDTH(304)) u_shadow (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (fetch_here[lander]),
      .state  ({shadow_epoch[lander], shadow_phase[lander], shadow_d1[lander], shadow_d2[lander],
                shadow_d3[lander], shadow_delay[lander], shadow_rate[lander]})
    );
`endif
`endif
  end

  // ------------------------------------------------------------------------
  // Round sample
  // ------------------------------------------------------------------------

`ifdef BANK_SAMPLE
  // Bad copy: open only at the earliest round start
`ifdef BAD
  context_hold #(.WIDTH(64)) u_sample (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable ((round_age == 5'd16) && !slot_active && !engine_active),
    .state  ({round_index, sample_i, sample_q})
  );
`else
  context_hold #(.WIDTH(64)) u_sample (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable ((round_age >= 5'd16) && !slot_active && !engine_active),
    .state  ({round_index, sample_i, sample_q})
  );
`endif
`endif

  // ------------------------------------------------------------------------
  // Slot data
  // ------------------------------------------------------------------------

`ifdef BANK_SLOT
  // Bad copy: the cycle after the last slot is left out
`ifdef BAD
  context_hold #(.WIDTH(243)) u_slot (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (slot_active || (slot_next != LANDER_BITS'(LANDERS))),
    .state  ({slot_lander, slot_i, slot_q, slot_freq, slot_phase, slot_delay, slot_rate, slot_in_index})
  );
`else
  context_hold #(.WIDTH(243)) u_slot (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (slot_valid || (slot_next != LANDER_BITS'(LANDERS))),
    .state  ({slot_lander, slot_i, slot_q, slot_freq, slot_phase, slot_delay, slot_rate, slot_in_index})
  );
`endif

  // Induction invariants, each asserted
  // Between rounds the slot registers equal their own next values. The reads
  // at index LANDERS are out of range and read as zero here, as in the
  // testbench's simulator.
  logic [47:0] slot_freq_next;

  assign slot_freq_next = slot_epoch ? shadow_d1[INDEX_BITS'(slot_next)] : d1[INDEX_BITS'(slot_next)][95:48];

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!slot_active || (slot_next < LANDER_BITS'(LANDERS)));
    end
  end

  always @(posedge clk) begin
    if (rst_n && !slot_valid && (slot_next == LANDER_BITS'(LANDERS))) begin
      assert (slot_lander == slot_next);
      assert (slot_i == sample_i);
      assert (slot_q == sample_q);
      assert (slot_freq == slot_freq_next);
      assert (slot_phase == shadow_phase[INDEX_BITS'(slot_next)]);
      assert (slot_delay == shadow_delay[INDEX_BITS'(slot_next)]);
      assert (slot_rate == shadow_rate[INDEX_BITS'(slot_next)]);
      assert (slot_in_index == round_index);
    end
  end
`endif

  // ------------------------------------------------------------------------
  // Update window
  // ------------------------------------------------------------------------

`ifdef BANK_WINDOW
  // Bad copy: the block end is left out
`ifdef BAD
  context_hold #(.WIDTH(83 + LANDERS * 32)) u_window (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (window_open || window_fresh),
    .state  ({window_lander, window_end, window_count, window_offset, window_index, updates_all})
  );
`else
  context_hold #(.WIDTH(83 + LANDERS * 32)) u_window (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (blk_end_valid || window_open || window_fresh),
    .state  ({window_lander, window_end, window_count, window_offset, window_index, updates_all})
  );
`endif
`endif

`ifdef BANK_UPDATE_SLOT
  // Bad copy: the pending update is left out
`ifdef BAD
  context_hold #(.WIDTH(62)) u_update_slot (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (upd_valid),
    .state  ({update_slot_lander, update_slot_kind, update_slot_offset, update_slot_value, update_slot_index})
  );
`else
  context_hold #(.WIDTH(62)) u_update_slot (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (upd_valid || window_pending),
    .state  ({update_slot_lander, update_slot_kind, update_slot_offset, update_slot_value, update_slot_index})
  );
`endif
`endif

`ifdef BANK_PENDING
  // Bad copy: open only while the window is fresh
`ifdef BAD
  context_hold #(.WIDTH(178)) u_pending (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (upd_valid && window_fresh),
    .state  ({pending_corr1, pending_corr2, pending_residual})
  );
`else
  context_hold #(.WIDTH(178)) u_pending (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (upd_valid),
    .state  ({pending_corr1, pending_corr2, pending_residual})
  );
`endif
`endif

  // ------------------------------------------------------------------------
  // Log entry and ring data
  // ------------------------------------------------------------------------

`ifdef BANK_LOG
  // Bad copy: the epoch entries are left out
`ifdef BAD
  context_hold #(.WIDTH(62)) u_log (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (update_slot_valid),
    .state  ({log_lander, log_kind, log_offset, log_value, log_index})
  );
`else
  context_hold #(.WIDTH(62)) u_log (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (update_slot_valid || epoch_log_waiting),
    .state  ({log_lander, log_kind, log_offset, log_value, log_index})
  );
`endif
`endif

`ifdef BANK_RING_DATA
  // Bad copy: the wait for the read return is left out
`ifdef BAD
  context_hold #(.WIDTH(48)) u_ring_data (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (tab_sched_req),
    .state  (tab_sched_rdata)
  );
`else
  context_hold #(.WIDTH(48)) u_ring_data (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (tab_sched_req || (ring_state == RING_WAIT)),
    .state  (tab_sched_rdata)
  );
`endif
`endif

endmodule

bind olr_context context_banks u_banks (
  .return_kind   (track_kind[2]),
  .return_lander (track_lander[2]),
  .early_kind    (track_kind[1]),
  .early_lander  (track_lander[1]),
  .ring_state    (ring_state),
  .*
);
