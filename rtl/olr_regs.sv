// ============================================================================
// olr_regs.sv
// Core register file and ring access decode
// ============================================================================

module olr_regs
  import olr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                    ring_rst_n_level,
  input  logic                    test_mode,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                    req,
  input  logic                    req_we,
  input  logic [15:0]             req_addr,
  input  logic [47:0]             req_wdata,
  output logic                    ack,
  output logic [1:0]              ack_status,
  output logic [47:0]             ack_rdata,
  output logic                    core_ready,
  output logic                    tab_sched_req,
  output logic                    tab_sincos_req,
  output logic                    tab_we,
  output logic [7:0]              tab_addr,
  output logic [47:0]             tab_wdata,
  input  logic                    tab_sched_ack,
  input  logic                    tab_sched_err,
  input  logic [47:0]             tab_sched_rdata,
  input  logic                    tab_sincos_ack,
  input  logic [31:0]             tab_sincos_rdata,
  output logic                    record_enable,
  output logic                    update_enable,
  output logic [4:0]              gain1,
  output logic [4:0]              gain2,
  input  logic [31:0]             in_index,
  input  logic [31:0]             gap_total,
  input  logic [31:0]             overflow_total,
  input  logic [31:0]             skipped_total,
  input  logic [LANDERS*32-1:0]   epoch_status,
  input  logic [LANDERS*32-1:0]   update_count,
  input  logic                    late_update,
  input  logic                    late_epoch,
  input  logic                    slip,
  input  logic [15:0]             fft_cycles_max,
  input  logic [15:0]             update_latency_max
);

  localparam logic [1:0] ACK_DONE  = 2'b01;
  localparam logic [1:0] ACK_ERROR = 2'b11;

  // --------------------------------------------------------------------------
  // Crossing inputs
  // --------------------------------------------------------------------------

  logic req_sync;
  logic ring_up;

  olr_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  olr_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ring_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n_level),
    .q     (ring_up)
  );

  // --------------------------------------------------------------------------
  // Ring half of the crossing
  // --------------------------------------------------------------------------

  // The acknowledge and its status and data are cleared by the ring reset,
  // brought into this clock, and never by the core reset. An access the core
  // has executed therefore still reaches the ring node when a core reset
  // follows at once. The request copy that releases the acknowledge is held
  // in the same reset for the same reason.
  logic        ring_side_rst_n;
  logic        req_held;
  logic        finish;
  logic [1:0]  finish_status;
  logic [47:0] finish_rdata;

  olr_reset_sync u_ring_side_rst (
    .clk       (clk),
    .rst_n_in  (ring_rst_n_level),
    .test_mode (test_mode),
    .rst_n_out (ring_side_rst_n),
    .rst_n_early ()
  );

  olr_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_req_held_sync (
    .clk   (clk),
    .rst_n (ring_side_rst_n),
    .d     (req),
    .q     (req_held)
  );

  always_ff @(posedge clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      ack        <= 1'b0;
      ack_status <= 2'b00;
      ack_rdata  <= 48'd0;
    end else if (!req_held) begin
      ack <= 1'b0;
    end else if (finish) begin
      ack        <= 1'b1;
      ack_status <= finish_status;
      ack_rdata  <= finish_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core ready
  // --------------------------------------------------------------------------

  // Held low for 31 cycles (233 ns) after reset, over two ring periods, so
  // the ring side sees every core reset however short.
  logic [4:0] ready_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= 5'd0;
      core_ready  <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 5'd1;
      core_ready  <= (ready_count == 5'd30);
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  // The address is taken when req is first seen and used only if req stays
  // high for 4 more cycles. A ring reset clears req at once but is seen here
  // up to 4 cycles later, so an address cleared by it is never used. A
  // register write and its acknowledge take the same edge, and so does a
  // table write, whose table acknowledges it on the edge of its SRAM write.
  //
  // The sequence leaves reset in RELEASE and takes no request until it has
  // seen req low. A request seen while the core is not ready is given up the
  // same way. Either request is then never executed, so the node's deadline
  // answer of error is true.
  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    EXECUTE,
    TABLE,
    RELEASE
  } state_t;

  state_t      state;
  logic [1:0]  check_count;
  logic        access_we;
  logic [15:0] access_addr;
  logic [47:0] access_wdata;
  logic        is_schedule;
  logic        is_sincos;
  logic        register_ok;
  logic        register_writable;
  logic        status_writable;
  logic [31:0] register_rdata;

  assign is_schedule = (access_addr[15:8] == 8'h10);
  assign is_sincos   = (access_addr[15:8] == 8'h20);

  // Result of the access, taken by the ring half
  always_comb begin
    finish        = 1'b0;
    finish_status = ACK_DONE;
    finish_rdata  = {16'd0, register_rdata};
    if (state == EXECUTE && !is_schedule && !is_sincos) begin
      finish        = 1'b1;
      finish_status = (register_ok && (register_writable || status_writable || !access_we)) ? ACK_DONE : ACK_ERROR;
    end else if (state == TABLE && tab_sched_req && tab_sched_ack) begin
      finish        = 1'b1;
      finish_status = tab_sched_err ? ACK_ERROR : ACK_DONE;
      finish_rdata  = tab_sched_rdata;
    end else if (state == TABLE && tab_sincos_req && tab_sincos_ack) begin
      finish        = 1'b1;
      finish_rdata  = {16'd0, tab_sincos_rdata};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= RELEASE;
      check_count    <= 2'd0;
      access_we      <= 1'b0;
      access_addr    <= 16'd0;
      access_wdata   <= 48'd0;
      tab_sched_req  <= 1'b0;
      tab_sincos_req <= 1'b0;
      tab_we         <= 1'b0;
      tab_addr       <= 8'd0;
      tab_wdata      <= 48'd0;
    end else begin
      case (state)
        IDLE: begin
          check_count <= 2'd0;
          if (req_sync && ring_up && core_ready) begin
            state        <= CHECK;
            access_we    <= req_we;
            access_addr  <= req_addr;
            access_wdata <= req_wdata;
          end else if (req_sync) begin
            state <= RELEASE;
          end
        end
        CHECK: begin
          check_count <= check_count + 2'd1;
          if (!req_sync || !ring_up) begin
            state <= RELEASE;
          end else if (check_count == 2'd3) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (is_schedule || is_sincos) begin
            state          <= TABLE;
            tab_sched_req  <= is_schedule;
            tab_sincos_req <= is_sincos;
            tab_we         <= access_we;
            tab_addr       <= access_addr[7:0];
            tab_wdata      <= access_wdata;
          end else begin
            state <= RELEASE;
          end
        end
        TABLE: begin
          if (finish) begin
            state          <= RELEASE;
            tab_sched_req  <= 1'b0;
            tab_sincos_req <= 1'b0;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------

  logic [31:0] status_flags;
  logic [31:0] lander_word;
  logic [7:0]  lander;

  assign lander = {4'd0, access_addr[3:0]};

  always_comb begin
    lander_word = 32'd0;
    for (int i = 0; i < LANDERS; i++) begin
      if (lander == 8'(i)) begin
        lander_word = (access_addr[7:4] == 4'h1) ? epoch_status[i*32 +: 32] : update_count[i*32 +: 32];
      end
    end
  end

  always_comb begin
    register_ok       = 1'b1;
    register_writable = 1'b0;
    status_writable   = 1'b0;
    register_rdata    = 32'd0;
    if (access_addr[15:8] != 8'h00) begin
      register_ok = 1'b0;
    end else begin
      case (access_addr[7:0])
        8'h00: register_rdata = BLOCK_ID;
        8'h01: register_rdata = {8'd0, 8'(SETS_PER_LANDER), 8'(UPDATE_DELAY), 4'd0, 4'(LANDERS)};
        8'h02: begin
          register_writable = 1'b1;
          register_rdata    = {22'd0, update_enable, record_enable, 8'd0};
        end
        8'h03: begin
          register_writable = 1'b1;
          register_rdata    = {19'd0, gain2, 3'd0, gain1};
        end
        8'h04: begin
          status_writable = 1'b1;
          register_rdata  = status_flags;
        end
        8'h05: register_rdata = in_index;
        8'h06: register_rdata = gap_total;
        8'h07: register_rdata = overflow_total;
        8'h08: register_rdata = skipped_total;
        8'h09: register_rdata = {16'd0, fft_cycles_max};
        8'h0A: register_rdata = {16'd0, update_latency_max};
        default: begin
          if ((access_addr[7:4] == 4'h1 || access_addr[7:4] == 4'h2) && lander < 8'(LANDERS)) begin
            register_rdata = lander_word;
          end else begin
            register_ok = 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  // Written whole in one core cycle
  logic register_write;

  assign register_write = (state == EXECUTE) && access_we && register_ok && register_writable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_enable <= 1'b0;
      update_enable <= 1'b0;
      gain1         <= 5'd4;
      gain2         <= 5'd12;
    end else if (register_write) begin
      if (access_addr[7:0] == 8'h02) begin
        record_enable <= access_wdata[8];
        update_enable <= access_wdata[9];
      end else begin
        gain1 <= access_wdata[4:0];
        gain2 <= access_wdata[12:8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status flags
  // --------------------------------------------------------------------------

  // Write one to clear from release 1.1. A STATUS write clears each flag
  // whose data bit is 1 and keeps the others. A flag event in the cycle of
  // its clear wins, so that no event is lost.
  logic       status_write;
  logic [2:0] status_clear;
  logic       late_update_seen;
  logic       late_epoch_seen;
  logic       slip_seen;

  assign status_write = (state == EXECUTE) && access_we && register_ok && status_writable;
  assign status_clear = status_write ? access_wdata[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_update_seen <= 1'b0;
      late_epoch_seen  <= 1'b0;
      slip_seen        <= 1'b0;
    end else begin
      late_update_seen <= (late_update_seen && !status_clear[0]) || late_update;
      late_epoch_seen  <= (late_epoch_seen && !status_clear[1]) || late_epoch;
      slip_seen        <= (slip_seen && !status_clear[2]) || slip;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // A flag event in the cycle of its clear must leave the flag set
  logic [2:0] status_met;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_met <= 3'b000;
    end else begin
      status_met <= status_clear & {slip, late_epoch, late_update};
    end
  end

  always @(posedge clk) begin : check_status_event_wins
    if (rst_n) begin
      assert ((status_met & ~status_flags[2:0]) == 3'b000)
        else $error("olr_regs: a status flag event was lost to its clear");
    end
  end
`endif

  assign status_flags = {29'd0, slip_seen, late_epoch_seen, late_update_seen};

endmodule
