// ============================================================================
// olr.sv
// Open-loop recording receiver, block top
// ============================================================================

module olr
  import olr_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        clk_ring,
  input  logic        clk_shift,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_ring_n,

  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,

  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk;
  logic smp_clk;
  logic ring_clk;
  logic core_rst_n;
  logic smp_rst_n;
  logic ring_rst_n;
  logic count_rst_n;
  logic record_valid_rst_n;
  logic capture_enable_link;

  // The two capture-enable bits sit at the head of scan chain 31
  olr_occ u_occ_core (
    .clk_func          (clk_core),
    .clk_shift         (clk_shift),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rst_n             (rst_core_n),
    .capture_enable_si (scan_in[31]),
    .capture_enable_so (capture_enable_link),
    .clk_out           (core_clk)
  );

  olr_occ u_occ_smp (
    .clk_func          (clk_smp),
    .clk_shift         (clk_shift),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rst_n             (rst_smp_n),
    .capture_enable_si (capture_enable_link),
    .capture_enable_so (scan_out[31]),
    .clk_out           (smp_clk)
  );

  olr_clk_test_mux u_ring_clk_mux (
    .clk_ring  (clk_ring),
    .clk_shift (clk_shift),
    .test_mode (test_mode),
    .clk_out   (ring_clk)
  );

  // Chains 0 to 30 are stitched in the layout
  assign scan_out[30:0] = '0;

  // The core reset is applied on a clk_core edge, so that a table write and
  // its acknowledge, which the ring reset alone clears, stay together.
  olr_reset_sync #(.ASSERT_ON_EDGE(1'b1)) u_rst_core (
    .clk         (core_clk),
    .rst_n_in    (rst_core_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n),
    .rst_n_early (record_valid_rst_n)
  );

  olr_reset_sync u_rst_smp (
    .clk       (smp_clk),
    .rst_n_in  (rst_smp_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n),
    .rst_n_early ()
  );

  olr_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n),
    .rst_n_early ()
  );

  // The ADC sample counter survives rst_smp_n and restarts with the core
  olr_reset_sync u_rst_count (
    .clk       (smp_clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (count_rst_n),
    .rst_n_early ()
  );

  // ==========================================================================
  // Sample front end and FIFO
  // ==========================================================================

  logic        wr_active;
  logic        wr_valid;
  logic [32:0] wr_data;
  logic        wr_full;
  logic        fifo_valid;
  logic [32:0] fifo_data;
  logic        fifo_pop;

  olr_frontend u_frontend (
    .clk         (smp_clk),
    .rst_n       (smp_rst_n),
    .count_rst_n (count_rst_n),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .wr_active   (wr_active),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_full     (wr_full)
  );

  olr_sample_fifo u_sample_fifo (
    .wr_clk    (smp_clk),
    .wr_rst_n  (smp_rst_n),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data),
    .wr_full   (wr_full),
    .wr_active (wr_active),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_valid  (fifo_valid),
    .rd_data   (fifo_data),
    .rd_pop    (fifo_pop),
    .rd_active (),
    .test_mode (test_mode)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic        ring_req;
  logic        ring_req_we;
  logic [15:0] ring_req_addr;
  logic [47:0] ring_req_wdata;
  logic        ring_ack;
  logic [1:0]  ring_ack_status;
  logic [47:0] ring_ack_rdata;
  logic        core_ready;

  olr_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req            (ring_req),
    .req_we         (ring_req_we),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (ring_ack),
    .ack_status     (ring_ack_status),
    .ack_rdata      (ring_ack_rdata),
    .core_ready     (core_ready)
  );

  // ==========================================================================
  // Core registers
  // ==========================================================================

  logic                    tab_sched_req;
  logic                    tab_sincos_req;
  logic                    tab_we;
  logic [7:0]              tab_addr;
  logic [47:0]             tab_wdata;
  logic                    tab_sched_ack;
  logic                    tab_sched_err;
  logic [47:0]             tab_sched_rdata;
  logic                    tab_sincos_ack;
  logic [31:0]             tab_sincos_rdata;
  logic                    record_enable;
  logic                    update_enable;
  logic [4:0]              gain1;
  logic [4:0]              gain2;
  logic [31:0]             in_index;
  logic [31:0]             gap_total;
  logic [31:0]             overflow_total;
  logic [31:0]             skipped_total;
  logic [LANDERS*32-1:0]   epoch_status;
  logic [LANDERS*32-1:0]   update_count;
  logic                    late_update;
  logic                    late_epoch;
  logic                    slip;
  logic [15:0]             fft_cycles_max;
  logic [15:0]             update_latency_max;

  olr_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n_level   (rst_ring_n),
    .test_mode          (test_mode),
    .req                (ring_req),
    .req_we             (ring_req_we),
    .req_addr           (ring_req_addr),
    .req_wdata          (ring_req_wdata),
    .ack                (ring_ack),
    .ack_status         (ring_ack_status),
    .ack_rdata          (ring_ack_rdata),
    .core_ready         (core_ready),
    .tab_sched_req      (tab_sched_req),
    .tab_sincos_req     (tab_sincos_req),
    .tab_we             (tab_we),
    .tab_addr           (tab_addr),
    .tab_wdata          (tab_wdata),
    .tab_sched_ack      (tab_sched_ack),
    .tab_sched_err      (tab_sched_err),
    .tab_sched_rdata    (tab_sched_rdata),
    .tab_sincos_ack     (tab_sincos_ack),
    .tab_sincos_rdata   (tab_sincos_rdata),
    .record_enable      (record_enable),
    .update_enable      (update_enable),
    .gain1              (gain1),
    .gain2              (gain2),
    .in_index           (in_index),
    .gap_total          (gap_total),
    .overflow_total     (overflow_total),
    .skipped_total      (skipped_total),
    .epoch_status       (epoch_status),
    .update_count       (update_count),
    .late_update        (late_update),
    .late_epoch         (late_epoch),
    .slip               (slip),
    .fft_cycles_max     (fft_cycles_max),
    .update_latency_max (update_latency_max)
  );

  // ==========================================================================
  // Lander contexts and schedule memory
  // ==========================================================================

  logic        slot_valid;
  logic [2:0]  slot_lander;
  logic [15:0] slot_i;
  logic [15:0] slot_q;
  logic [47:0] slot_freq;
  logic        slot_phase_load;
  logic [47:0] slot_phase;
  logic        slot_resamp_load;
  logic [31:0] slot_delay;
  logic [47:0] slot_rate;
  logic [31:0] slot_in_index;

  logic        sched_men;
  logic        sched_wen;
  logic [7:0]  sched_addr;
  logic [47:0] sched_din;
  logic [47:0] sched_dout;

  logic        upd_valid;
  logic [2:0]  upd_lander;
  logic [95:0] upd_corr1;
  logic [63:0] upd_corr2;
  logic [17:0] upd_residual;
  logic        blk_end_valid;
  logic [2:0]  blk_end_lander;
  logic [31:0] blk_end_index;

  logic        log_valid;
  logic [2:0]  log_lander;
  logic [2:0]  log_kind;
  logic [7:0]  log_offset;
  logic [15:0] log_value;
  logic [31:0] log_index;
  logic        log_ready;
  logic        gap_valid;
  logic [31:0] gap_first;
  logic [23:0] gap_count;
  logic        gap_ready;

  logic [LANDERS-1:0] lander_loaded;

  olr_context u_context (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_pop         (fifo_pop),
    .slot_valid       (slot_valid),
    .slot_lander      (slot_lander),
    .slot_i           (slot_i),
    .slot_q           (slot_q),
    .slot_freq        (slot_freq),
    .slot_phase_load  (slot_phase_load),
    .slot_phase       (slot_phase),
    .slot_resamp_load (slot_resamp_load),
    .slot_delay       (slot_delay),
    .slot_rate        (slot_rate),
    .slot_in_index    (slot_in_index),
    .sched_men        (sched_men),
    .sched_wen        (sched_wen),
    .sched_addr       (sched_addr),
    .sched_din        (sched_din),
    .sched_dout       (sched_dout),
    .tab_sched_req    (tab_sched_req),
    .tab_we           (tab_we),
    .tab_addr         (tab_addr),
    .tab_wdata        (tab_wdata),
    .tab_sched_ack    (tab_sched_ack),
    .tab_sched_err    (tab_sched_err),
    .tab_sched_rdata  (tab_sched_rdata),
    .upd_valid        (upd_valid),
    .upd_lander       (upd_lander),
    .upd_corr1        (upd_corr1),
    .upd_corr2        (upd_corr2),
    .upd_residual     (upd_residual),
    .blk_end_valid    (blk_end_valid),
    .blk_end_lander   (blk_end_lander),
    .blk_end_index    (blk_end_index),
    .log_valid        (log_valid),
    .log_lander       (log_lander),
    .log_kind         (log_kind),
    .log_offset       (log_offset),
    .log_value        (log_value),
    .log_index        (log_index),
    .log_ready        (log_ready),
    .gap_valid        (gap_valid),
    .gap_first        (gap_first),
    .gap_count        (gap_count),
    .gap_ready        (gap_ready),
    .in_index         (in_index),
    .gap_total        (gap_total),
    .epoch_status     (epoch_status),
    .update_count     (update_count),
    .late_update      (late_update),
    .late_epoch       (late_epoch),
    .lander_loaded    (lander_loaded)
  );

  olr_sram_1p #(.WIDTH(48)) u_sched_ram (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .men   (sched_men),
    .wen   (sched_wen),
    .addr  (sched_addr),
    .din   (sched_din),
    .dout  (sched_dout)
  );

  // ==========================================================================
  // NCO, mixer, resampler and decimator
  // ==========================================================================

  logic        sincos_men;
  logic        sincos_wen;
  logic [7:0]  sincos_addr;
  logic [31:0] sincos_din;
  logic [31:0] sincos_dout;

  logic        nco_valid;
  logic [2:0]  nco_lander;
  logic [15:0] nco_i;
  logic [15:0] nco_q;
  logic [15:0] nco_cos;
  logic [15:0] nco_sin;
  logic        nco_resamp_load;
  logic [31:0] nco_delay;
  logic [47:0] nco_rate;
  logic [31:0] nco_in_index;

  olr_nco u_nco (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .slot_valid       (slot_valid),
    .slot_lander      (slot_lander),
    .slot_i           (slot_i),
    .slot_q           (slot_q),
    .slot_freq        (slot_freq),
    .slot_phase_load  (slot_phase_load),
    .slot_phase       (slot_phase),
    .slot_resamp_load (slot_resamp_load),
    .slot_delay       (slot_delay),
    .slot_rate        (slot_rate),
    .slot_in_index    (slot_in_index),
    .sincos_men       (sincos_men),
    .sincos_wen       (sincos_wen),
    .sincos_addr      (sincos_addr),
    .sincos_din       (sincos_din),
    .sincos_dout      (sincos_dout),
    .tab_sincos_req   (tab_sincos_req),
    .tab_we           (tab_we),
    .tab_addr         (tab_addr),
    .tab_wdata        (tab_wdata[31:0]),
    .tab_sincos_ack   (tab_sincos_ack),
    .tab_sincos_rdata (tab_sincos_rdata),
    .nco_valid        (nco_valid),
    .nco_lander       (nco_lander),
    .nco_i            (nco_i),
    .nco_q            (nco_q),
    .nco_cos          (nco_cos),
    .nco_sin          (nco_sin),
    .nco_resamp_load  (nco_resamp_load),
    .nco_delay        (nco_delay),
    .nco_rate         (nco_rate),
    .nco_in_index     (nco_in_index),
    .scan_en          (scan_en)
  );

  olr_sram_1p #(.WIDTH(32)) u_sincos_ram (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .men   (sincos_men),
    .wen   (sincos_wen),
    .addr  (sincos_addr),
    .din   (sincos_din),
    .dout  (sincos_dout)
  );

  logic        mix_valid;
  logic [2:0]  mix_lander;
  logic [15:0] mix_i;
  logic [15:0] mix_q;
  logic        mix_resamp_load;
  logic [31:0] mix_delay;
  logic [47:0] mix_rate;
  logic [31:0] mix_in_index;

  olr_mixer u_mixer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .nco_valid       (nco_valid),
    .nco_lander      (nco_lander),
    .nco_i           (nco_i),
    .nco_q           (nco_q),
    .nco_cos         (nco_cos),
    .nco_sin         (nco_sin),
    .nco_resamp_load (nco_resamp_load),
    .nco_delay       (nco_delay),
    .nco_rate        (nco_rate),
    .nco_in_index    (nco_in_index),
    .mix_valid       (mix_valid),
    .mix_lander      (mix_lander),
    .mix_i           (mix_i),
    .mix_q           (mix_q),
    .mix_resamp_load (mix_resamp_load),
    .mix_delay       (mix_delay),
    .mix_rate        (mix_rate),
    .mix_in_index    (mix_in_index)
  );

  logic        rs_valid;
  logic [2:0]  rs_lander;
  logic [15:0] rs_i;
  logic [15:0] rs_q;
  logic [31:0] rs_in_index;

  olr_resampler u_resampler (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .mix_valid       (mix_valid),
    .mix_lander      (mix_lander),
    .mix_i           (mix_i),
    .mix_q           (mix_q),
    .mix_resamp_load (mix_resamp_load),
    .mix_delay       (mix_delay),
    .mix_rate        (mix_rate),
    .mix_in_index    (mix_in_index),
    .rs_valid        (rs_valid),
    .rs_lander       (rs_lander),
    .rs_i            (rs_i),
    .rs_q            (rs_q),
    .rs_in_index     (rs_in_index),
    .slip            (slip),
    .scan_en         (scan_en)
  );

  logic        dec_valid;
  logic [2:0]  dec_lander;
  logic [15:0] dec_i;
  logic [15:0] dec_q;
  logic [31:0] dec_index;
  logic [31:0] dec_in_index;

  olr_decim32 u_decim32 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .rs_valid     (rs_valid),
    .rs_lander    (rs_lander),
    .rs_i         (rs_i),
    .rs_q         (rs_q),
    .rs_in_index  (rs_in_index),
    .dec_valid    (dec_valid),
    .dec_lander   (dec_lander),
    .dec_i        (dec_i),
    .dec_q        (dec_q),
    .dec_index    (dec_index),
    .dec_in_index (dec_in_index),
    .scan_en      (scan_en)
  );

  // ==========================================================================
  // Carrier estimator
  // ==========================================================================

  logic        buf0_a_men;
  logic        buf0_a_wen;
  logic [7:0]  buf0_a_addr;
  logic [31:0] buf0_a_din;
  logic [31:0] buf0_a_dout;
  logic        buf0_b_men;
  logic        buf0_b_wen;
  logic [7:0]  buf0_b_addr;
  logic [31:0] buf0_b_din;
  logic [31:0] buf0_b_dout;
  logic        buf1_a_men;
  logic        buf1_a_wen;
  logic [7:0]  buf1_a_addr;
  logic [31:0] buf1_a_din;
  logic [31:0] buf1_a_dout;
  logic        buf1_b_men;
  logic        buf1_b_wen;
  logic [7:0]  buf1_b_addr;
  logic [31:0] buf1_b_din;
  logic [31:0] buf1_b_dout;

  logic        bin_valid;
  logic [7:0]  bin_addr;
  logic [15:0] bin_re;
  logic [15:0] bin_im;
  logic        fft_done;
  logic [2:0]  fft_lander;
  logic        est_rd_valid;
  logic [7:0]  est_rd_addr_a;
  logic [7:0]  est_rd_addr_b;
  logic [31:0] est_rd_data_a;
  logic [31:0] est_rd_data_b;
  logic        est_release;

  olr_fft u_fft (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .dec_valid      (dec_valid),
    .dec_lander     (dec_lander),
    .lander_loaded  (lander_loaded),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .dec_index      (dec_index),
    .dec_in_index   (dec_in_index),
    .buf0_a_men     (buf0_a_men),
    .buf0_a_wen     (buf0_a_wen),
    .buf0_a_addr    (buf0_a_addr),
    .buf0_a_din     (buf0_a_din),
    .buf0_a_dout    (buf0_a_dout),
    .buf0_b_men     (buf0_b_men),
    .buf0_b_wen     (buf0_b_wen),
    .buf0_b_addr    (buf0_b_addr),
    .buf0_b_din     (buf0_b_din),
    .buf0_b_dout    (buf0_b_dout),
    .buf1_a_men     (buf1_a_men),
    .buf1_a_wen     (buf1_a_wen),
    .buf1_a_addr    (buf1_a_addr),
    .buf1_a_din     (buf1_a_din),
    .buf1_a_dout    (buf1_a_dout),
    .buf1_b_men     (buf1_b_men),
    .buf1_b_wen     (buf1_b_wen),
    .buf1_b_addr    (buf1_b_addr),
    .buf1_b_din     (buf1_b_din),
    .buf1_b_dout    (buf1_b_dout),
    .blk_end_valid  (blk_end_valid),
    .blk_end_lander (blk_end_lander),
    .blk_end_index  (blk_end_index),
    .bin_valid      (bin_valid),
    .bin_addr       (bin_addr),
    .bin_re         (bin_re),
    .bin_im         (bin_im),
    .fft_done       (fft_done),
    .fft_lander     (fft_lander),
    .est_rd_valid   (est_rd_valid),
    .est_rd_addr_a  (est_rd_addr_a),
    .est_rd_addr_b  (est_rd_addr_b),
    .est_rd_data_a  (est_rd_data_a),
    .est_rd_data_b  (est_rd_data_b),
    .est_release    (est_release),
    .fft_cycles_max (fft_cycles_max),
    .scan_en        (scan_en)
  );

  olr_sram_2p u_fft_buf0 (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .a_men  (buf0_a_men),
    .a_wen  (buf0_a_wen),
    .a_addr (buf0_a_addr),
    .a_din  (buf0_a_din),
    .a_dout (buf0_a_dout),
    .b_men  (buf0_b_men),
    .b_wen  (buf0_b_wen),
    .b_addr (buf0_b_addr),
    .b_din  (buf0_b_din),
    .b_dout (buf0_b_dout)
  );

  olr_sram_2p u_fft_buf1 (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .a_men  (buf1_a_men),
    .a_wen  (buf1_a_wen),
    .a_addr (buf1_a_addr),
    .a_din  (buf1_a_din),
    .a_dout (buf1_a_dout),
    .b_men  (buf1_b_men),
    .b_wen  (buf1_b_wen),
    .b_addr (buf1_b_addr),
    .b_din  (buf1_b_din),
    .b_dout (buf1_b_dout)
  );

  logic        log_reserve;
  logic        log_space_ok;
  logic        skip_valid;
  logic [2:0]  skip_lander;
  logic [15:0] skip_count;
  logic        skip_ready;

  olr_estimator u_estimator (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .bin_valid          (bin_valid),
    .bin_addr           (bin_addr),
    .bin_re             (bin_re),
    .bin_im             (bin_im),
    .fft_done           (fft_done),
    .fft_lander         (fft_lander),
    .est_rd_valid       (est_rd_valid),
    .est_rd_addr_a      (est_rd_addr_a),
    .est_rd_addr_b      (est_rd_addr_b),
    .est_rd_data_a      (est_rd_data_a),
    .est_rd_data_b      (est_rd_data_b),
    .est_release        (est_release),
    .gain1              (gain1),
    .gain2              (gain2),
    .update_enable      (update_enable),
    .log_reserve        (log_reserve),
    .log_space_ok       (log_space_ok),
    .upd_valid          (upd_valid),
    .upd_lander         (upd_lander),
    .upd_corr1          (upd_corr1),
    .upd_corr2          (upd_corr2),
    .upd_residual       (upd_residual),
    .skip_valid         (skip_valid),
    .skip_lander        (skip_lander),
    .skip_count         (skip_count),
    .skip_ready         (skip_ready),
    .skipped_total      (skipped_total),
    .update_latency_max (update_latency_max),
    .scan_en            (scan_en)
  );

  // ==========================================================================
  // Session recorder
  // ==========================================================================

  logic                      snap0_men;
  logic                      snap0_wen;
  logic [SNAP_ADDR_BITS-1:0] snap0_addr;
  logic [63:0]               snap0_din;
  logic [63:0]               snap0_dout;
  logic                      snap1_men;
  logic                      snap1_wen;
  logic [SNAP_ADDR_BITS-1:0] snap1_addr;
  logic [63:0]               snap1_din;
  logic [63:0]               snap1_dout;
  logic                      log_ram_men;
  logic                      log_ram_wen;
  logic [7:0]                log_ram_addr;
  logic [63:0]               log_ram_din;
  logic [63:0]               log_ram_dout;

  olr_recorder u_recorder (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .record_enable  (record_enable),
    .dec_valid      (dec_valid),
    .dec_lander     (dec_lander),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .dec_index      (dec_index),
    .dec_in_index   (dec_in_index),
    .log_valid      (log_valid),
    .log_lander     (log_lander),
    .log_kind       (log_kind),
    .log_offset     (log_offset),
    .log_value      (log_value),
    .log_index      (log_index),
    .log_ready      (log_ready),
    .gap_valid      (gap_valid),
    .gap_first      (gap_first),
    .gap_count      (gap_count),
    .gap_ready      (gap_ready),
    .skip_valid     (skip_valid),
    .skip_lander    (skip_lander),
    .skip_count     (skip_count),
    .skip_ready     (skip_ready),
    .log_reserve    (log_reserve),
    .log_space_ok   (log_space_ok),
    .snap0_men      (snap0_men),
    .snap0_wen      (snap0_wen),
    .snap0_addr     (snap0_addr),
    .snap0_din      (snap0_din),
    .snap0_dout     (snap0_dout),
    .snap1_men      (snap1_men),
    .snap1_wen      (snap1_wen),
    .snap1_addr     (snap1_addr),
    .snap1_din      (snap1_din),
    .snap1_dout     (snap1_dout),
    .log_ram_men    (log_ram_men),
    .log_ram_wen    (log_ram_wen),
    .log_ram_addr   (log_ram_addr),
    .log_ram_din    (log_ram_din),
    .log_ram_dout   (log_ram_dout),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_valid_rst_n (record_valid_rst_n),
    .overflow_total (overflow_total),
    .scan_en        (scan_en)
  );

  olr_sram_1p #(.WORDS(STORE_WORDS / 2), .WIDTH(64)) u_snap_ram0 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .men   (snap0_men),
    .wen   (snap0_wen),
    .addr  (snap0_addr),
    .din   (snap0_din),
    .dout  (snap0_dout)
  );

  olr_sram_1p #(.WORDS(STORE_WORDS / 2), .WIDTH(64)) u_snap_ram1 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .men   (snap1_men),
    .wen   (snap1_wen),
    .addr  (snap1_addr),
    .din   (snap1_din),
    .dout  (snap1_dout)
  );

  olr_sram_1p #(.WIDTH(64)) u_log_ram (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .men   (log_ram_men),
    .wen   (log_ram_wen),
    .addr  (log_ram_addr),
    .din   (log_ram_din),
    .dout  (log_ram_dout)
  );

endmodule
