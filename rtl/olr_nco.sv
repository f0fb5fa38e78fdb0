// ============================================================================
// olr_nco.sv
// Lander phase accumulators and sine/cosine table look-up
// ============================================================================

module olr_nco
  import olr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Lander slots from the context
  input  logic                   slot_valid,
  input  logic [LANDER_BITS-1:0] slot_lander,
  input  logic [15:0]            slot_i,
  input  logic [15:0]            slot_q,
  input  logic [47:0]            slot_freq,
  input  logic                   slot_phase_load,
  input  logic [47:0]            slot_phase,
  input  logic                   slot_resamp_load,
  input  logic [31:0]            slot_delay,
  input  logic [47:0]            slot_rate,
  input  logic [31:0]            slot_in_index,

  // Sine/cosine SRAM
  output logic                   sincos_men,
  output logic                   sincos_wen,
  output logic [7:0]             sincos_addr,
  output logic [31:0]            sincos_din,
  input  logic [31:0]            sincos_dout,

  // Ring access to the table
  input  logic                   tab_sincos_req,
  input  logic                   tab_we,
  input  logic [7:0]             tab_addr,
  input  logic [31:0]            tab_wdata,
  output logic                   tab_sincos_ack,
  output logic [31:0]            tab_sincos_rdata,

  // To the mixer
  output logic                   nco_valid,
  output logic [LANDER_BITS-1:0] nco_lander,
  output logic [15:0]            nco_i,
  output logic [15:0]            nco_q,
  output logic [15:0]            nco_cos,
  output logic [15:0]            nco_sin,
  output logic                   nco_resamp_load,
  output logic [31:0]            nco_delay,
  output logic [47:0]            nco_rate,
  output logic [31:0]            nco_in_index,

  input  logic                   scan_en
);

  localparam int INDEX_BITS = (LANDERS > 1) ? $clog2(LANDERS) : 1;

  // --------------------------------------------------------------------------
  // Phase accumulators
  // --------------------------------------------------------------------------
  // The sample uses the loaded phase on a load slot and the stored phase
  // otherwise. The accumulator then holds that phase plus the slot frequency.
  // Lander select and the 48-bit add complete in one cycle by design.

  // Each lander's phase is written under that lander's own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [47:0] phase [LANDERS];
  /* verilator lint_on MULTIDRIVEN */
  logic [47:0] phase_used;
  logic [47:0] phase_next;

  assign phase_used = slot_phase_load ? slot_phase : phase[INDEX_BITS'(slot_lander)];
  assign phase_next = phase_used + slot_freq;

  // The select compares the index bits only, as the array write does, so a
  // lander number past the last lander opens the gate of the phase it writes.
  logic phase_load [LANDERS];
  logic clk_phase  [LANDERS];

  for (genvar lander = 0; lander < LANDERS; lander++) begin : g_lander
    assign phase_load[lander] = slot_valid && INDEX_BITS'(slot_lander) == INDEX_BITS'(lander);

    olr_clock_gate u_gate_phase (
      .clk         (clk),
      .enable      (phase_load[lander]),
      .test_enable (scan_en),
      .clk_out     (clk_phase[lander])
    );

    always_ff @(posedge clk_phase[lander] or negedge rst_n) begin
      if (!rst_n) begin
        phase[lander] <= '0;
      end else begin
        phase[lander] <= phase_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table port
  // --------------------------------------------------------------------------
  // Slots have the port first. A ring access takes a free cycle, returns its
  // acknowledge two cycles later with the read data, and is followed by one
  // cycle in which the request is ignored while the register side drops it.

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT_MACRO,
    RING_WAIT_DATA,
    RING_RELEASE
  } ring_state_t;

  ring_state_t ring_state;
  logic        ring_grant;

  assign ring_grant = (ring_state == RING_IDLE) && tab_sincos_req && !slot_valid;

  always_comb begin
    sincos_men  = 1'b0;
    sincos_wen  = 1'b0;
    sincos_addr = phase_used[47:40];
    sincos_din  = tab_wdata;
    if (slot_valid) begin
      sincos_men = 1'b1;
    end else if (ring_grant) begin
      sincos_men  = 1'b1;
      sincos_wen  = tab_we;
      sincos_addr = tab_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_state <= RING_IDLE;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (ring_grant) begin
            ring_state <= RING_WAIT_MACRO;
          end
        end
        RING_WAIT_MACRO: begin
          ring_state <= RING_WAIT_DATA;
        end
        RING_WAIT_DATA: begin
          ring_state <= RING_RELEASE;
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // A write is acknowledged in the cycle it is granted, so the SRAM write and
  // the acknowledge take the same clock edge and a core reset stops both or neither.
  assign tab_sincos_ack   = tab_we ? ring_grant : (ring_state == RING_WAIT_DATA);
  assign tab_sincos_rdata = sincos_dout;

  // --------------------------------------------------------------------------
  // Slot delay line
  // --------------------------------------------------------------------------
  // Two stages match the macro read and its output register.

  logic                   line_valid       [2];
  logic [LANDER_BITS-1:0] line_lander      [2];
  logic [15:0]            line_i           [2];
  logic [15:0]            line_q           [2];
  logic                   line_resamp_load [2];
  logic [31:0]            line_delay       [2];
  logic [47:0]            line_rate        [2];
  logic [31:0]            line_in_index    [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        line_valid[stage]       <= 1'b0;
        line_lander[stage]      <= '0;
        line_i[stage]           <= '0;
        line_q[stage]           <= '0;
        line_resamp_load[stage] <= 1'b0;
        line_delay[stage]       <= '0;
        line_rate[stage]        <= '0;
        line_in_index[stage]    <= '0;
      end
    end else begin
      line_valid[0]       <= slot_valid;
      line_lander[0]      <= slot_lander;
      line_i[0]           <= slot_i;
      line_q[0]           <= slot_q;
      line_resamp_load[0] <= slot_valid & slot_resamp_load;
      line_delay[0]       <= slot_delay;
      line_rate[0]        <= slot_rate;
      line_in_index[0]    <= slot_in_index;
      line_valid[1]       <= line_valid[0];
      line_lander[1]      <= line_lander[0];
      line_i[1]           <= line_i[0];
      line_q[1]           <= line_q[0];
      line_resamp_load[1] <= line_resamp_load[0];
      line_delay[1]       <= line_delay[0];
      line_rate[1]        <= line_rate[0];
      line_in_index[1]    <= line_in_index[0];
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // Table word a holds {cos, sin} of 2*pi*a/256.

  assign nco_valid       = line_valid[1];
  assign nco_lander      = line_lander[1];
  assign nco_i           = line_i[1];
  assign nco_q           = line_q[1];
  assign nco_cos         = sincos_dout[31:16];
  assign nco_sin         = sincos_dout[15:0];
  assign nco_resamp_load = line_resamp_load[1];
  assign nco_delay       = line_delay[1];
  assign nco_rate        = line_rate[1];
  assign nco_in_index    = line_in_index[1];

endmodule
