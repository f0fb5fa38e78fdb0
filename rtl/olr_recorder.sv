// ============================================================================
// olr_recorder.sv
// Snapshot store, update log and record stream
// ============================================================================

module olr_recorder
  import olr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      record_enable,

  // Decimated samples
  input  logic                      dec_valid,
  input  logic [LANDER_BITS-1:0]    dec_lander,
  input  logic [15:0]               dec_i,
  input  logic [15:0]               dec_q,
  input  logic [31:0]               dec_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               dec_in_index,
  /* verilator lint_on UNUSEDSIGNAL */

  // Context log entries
  input  logic                      log_valid,
  input  logic [LANDER_BITS-1:0]    log_lander,
  input  logic [2:0]                log_kind,
  input  logic [7:0]                log_offset,
  input  logic [15:0]               log_value,
  input  logic [31:0]               log_index,
  output logic                      log_ready,

  // Input gaps
  input  logic                      gap_valid,
  input  logic [31:0]               gap_first,
  input  logic [23:0]               gap_count,
  output logic                      gap_ready,

  // Skipped updates
  input  logic                      skip_valid,
  input  logic [LANDER_BITS-1:0]    skip_lander,
  input  logic [15:0]               skip_count,
  output logic                      skip_ready,

  // Log space for updates
  input  logic                      log_reserve,
  output logic                      log_space_ok,

  // Snapshot SRAM 0
  output logic                      snap0_men,
  output logic                      snap0_wen,
  output logic [SNAP_ADDR_BITS-1:0] snap0_addr,
  output logic [63:0]               snap0_din,
  input  logic [63:0]               snap0_dout,

  // Snapshot SRAM 1
  output logic                      snap1_men,
  output logic                      snap1_wen,
  output logic [SNAP_ADDR_BITS-1:0] snap1_addr,
  output logic [63:0]               snap1_din,
  input  logic [63:0]               snap1_dout,

  // Log SRAM
  output logic                      log_ram_men,
  output logic                      log_ram_wen,
  output logic [7:0]                log_ram_addr,
  output logic [63:0]               log_ram_din,
  input  logic [63:0]               log_ram_dout,

  // Record stream
  output logic [63:0]               rec_data,
  output logic                      rec_valid,
  input  logic                      rec_ready,
  input  logic                      rec_valid_rst_n,

  output logic [31:0]               overflow_total,

  input  logic                      scan_en
);

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  // The deep store reads its macros over two cycles, and every read returns
  // one edge later than with 512 words. One output entry is counted from
  // issue until the entry leaves the queue, so the depth is the return
  // latency plus the output stage, and the stream can take a record in
  // every cycle.
  localparam bit                    DEEP           = (STORE_WORDS == 2048);
  localparam int                    RETURN_STAGES  = DEEP ? 4 : 3;
  localparam int                    OUT_DEPTH      = RETURN_STAGES + 2;
  localparam int                    COUNT_BITS     = STORE_BITS + 1;

  localparam logic [COUNT_BITS-1:0] STORE_SIZE     = COUNT_BITS'(STORE_WORDS);
  localparam logic [COUNT_BITS-1:0] STORE_HALF     = COUNT_BITS'(STORE_WORDS / 2);

  localparam logic [1:0]            TYPE_SAMPLE    = 2'b01;
  localparam logic [1:0]            TYPE_LOG       = 2'b10;
  localparam logic [1:0]            TYPE_EVENT     = 2'b11;
  localparam logic [3:0]            EVENT_GAP      = 4'd0;
  localparam logic [3:0]            EVENT_OVERFLOW = 4'd1;
  localparam logic [2:0]            KIND_UPDATE    = 3'd0;
  localparam logic [2:0]            KIND_CANCEL    = 3'd1;
  localparam logic [2:0]            KIND_EPOCH     = 3'd3;
  localparam logic [2:0]            KIND_SKIPPED   = 3'd2;

  localparam logic [1:0]            SOURCE_LOG     = 2'd0;
  localparam logic [1:0]            SOURCE_SNAP0   = 2'd1;
  localparam logic [1:0]            SOURCE_SNAP1   = 2'd2;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Snapshot store
  logic [STORE_BITS-1:0]     store_write_addr;
  logic [STORE_BITS-1:0]     store_read_addr;
  logic [COUNT_BITS-1:0]     store_count;
  logic [COUNT_BITS-1:0]     store_used;
  logic                      store_dropping;
  logic                      store_full;
  logic                      store_half_free;
  logic                      store_accepts;
  logic                      held_write;
  logic [STORE_BITS-1:0]     held_addr;

  // Sample intake
  logic                      sample_take;
  logic                      sample_write;
  logic                      sample_lost;
  logic                      write_now;
  logic                      write_hold;
  logic [1:0]                macro_write;
  logic [SNAP_ADDR_BITS-1:0] macro_write_addr [2];
  logic [1:0]                macro_busy;
  logic                      read_blocked;

  // Lost samples
  logic                      overflow_open;
  logic [31:0]               overflow_first;
  logic [LANDER_BITS-1:0]    overflow_lander;
  logic [22:0]               overflow_count;

  // Held log requests
  logic                      context_full;
  logic [LANDER_BITS-1:0]    context_lander;
  logic [2:0]                context_kind;
  logic [7:0]                context_offset;
  logic [15:0]               context_value;
  logic [31:0]               context_index;
  logic                      gap_full;
  logic [31:0]               gap_first_held;
  logic [23:0]               gap_count_held;
  logic                      skip_full;
  logic [LANDER_BITS-1:0]    skip_lander_held;
  logic [15:0]               skip_count_held;
  logic                      context_take;
  logic                      gap_take;
  logic                      skip_take;

  // Log ring
  logic [7:0]                log_write_addr;
  logic [7:0]                log_read_addr;
  logic [8:0]                log_count;
  logic [8:0]                log_reserved;
  logic [8:0]                log_count_next;
  logic [8:0]                log_reserved_next;
  logic [9:0]                log_committed_next;
  logic                      log_room;
  logic                      unreserved_room;
  logic                      context_go;
  logic                      gap_go;
  logic                      skip_go;
  logic                      overflow_go;
  logic                      log_write;
  logic [63:0]               log_record;
  logic [1:0]                reserve_release;
  logic [9:0]                reserved_sum;

  // Read issue and return
  logic [2:0]                credit;
  logic                      credit_ok;
  logic                      log_read;
  logic                      snap_read;
  logic                      read_issue;
  logic [RETURN_STAGES-1:0]  read_valid;
  logic [1:0]                read_source [RETURN_STAGES];
  logic [63:0]               log_data;
  logic [63:0]               read_data;

  // Output queue and stage
  logic [63:0]               out_queue [OUT_DEPTH];
  logic [2:0]                out_write_slot;
  logic [2:0]                out_read_slot;
  logic [2:0]                out_count;
  logic                      out_load;
  logic                      out_pop;
  logic [63:0]               out_head;

  // Gated clocks
  logic                      clk_context;
  logic                      clk_gap;
  logic                      clk_skip;
  logic                      clk_overflow;
  logic                      clk_queue;
  logic                      clk_record;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The lost-sample record opens on every sample while no record is open,
  // and the stream data on a waiting queue entry. Both are supersets of
  // their loads that avoid the store fill compare and rec_ready, which
  // arrives late from the east edge.
  olr_clock_gate u_gate_context (
    .clk         (clk),
    .enable      (context_take),
    .test_enable (scan_en),
    .clk_out     (clk_context)
  );

  olr_clock_gate u_gate_gap (
    .clk         (clk),
    .enable      (gap_take),
    .test_enable (scan_en),
    .clk_out     (clk_gap)
  );

  olr_clock_gate u_gate_skip (
    .clk         (clk),
    .enable      (skip_take),
    .test_enable (scan_en),
    .clk_out     (clk_skip)
  );

  olr_clock_gate u_gate_overflow (
    .clk         (clk),
    .enable      (dec_valid && !overflow_open),
    .test_enable (scan_en),
    .clk_out     (clk_overflow)
  );

  olr_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (read_valid[RETURN_STAGES-1]),
    .test_enable (scan_en),
    .clk_out     (clk_queue)
  );

  olr_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (out_count != 3'd0),
    .test_enable (scan_en),
    .clk_out     (clk_record)
  );

  // ==========================================================================
  // Snapshot store
  // ==========================================================================

  // The two SRAMs form one circular store, interleaved by word address
  // bit 0, so consecutive words alternate between the macros.
  //
  // After a loss the store takes no sample until half of it is free again,
  // so every run of recorded samples between two losses is at least half a
  // store long.
  assign store_used      = store_count + COUNT_BITS'(held_write);
  assign store_full      = (store_used == STORE_SIZE);
  assign store_half_free = (store_used <= STORE_HALF);
  assign store_accepts   = !store_full & (!store_dropping | store_half_free);

  // Sample intake
  assign sample_take  = dec_valid & record_enable;
  assign sample_write = sample_take & store_accepts;
  assign sample_lost  = sample_take & !store_accepts;

  // A read and a write on one macro: the read goes and the write is held
  // for one cycle in that macro's data register. The next read is on the
  // other macro, so the held write always goes in the next cycle and the
  // drain never waits. A word is readable only once its write has been
  // issued to the macro.
  //
  // A deep macro takes no request in the cycle after one, and a request
  // sent then would be lost, so a macro whose port enable is high is busy.
  // There the write goes first and waits one cycle if its macro is busy,
  // and the drain yields that macro to an arriving or held write.
  assign macro_busy   = {snap1_men, snap0_men};
  assign read_blocked = macro_busy[store_read_addr[0]]
                      | (sample_write & (store_write_addr[0] == store_read_addr[0]))
                      | (held_write & (held_addr[0] == store_read_addr[0]));

  assign snap_read  = credit_ok & (log_count == 9'd0) & (store_count != '0) & !(DEEP && read_blocked);
  assign write_hold = DEEP ? (sample_write & macro_busy[store_write_addr[0]])
                           : (sample_write & snap_read & (store_write_addr[0] == store_read_addr[0]));
  assign write_now  = sample_write & !write_hold;

  always_comb begin
    macro_write         = 2'b00;
    macro_write_addr[0] = store_write_addr[STORE_BITS-1:1];
    macro_write_addr[1] = store_write_addr[STORE_BITS-1:1];
    if (write_now) begin
      macro_write[store_write_addr[0]] = 1'b1;
    end
    if (held_write) begin
      macro_write[held_addr[0]]      = 1'b1;
      macro_write_addr[held_addr[0]] = held_addr[STORE_BITS-1:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write_addr <= '0;
      store_read_addr  <= '0;
      store_count      <= '0;
      store_dropping   <= 1'b0;
      held_write       <= 1'b0;
      held_addr        <= '0;
    end else begin
      if (sample_write) begin
        store_write_addr <= store_write_addr + 1'b1;
      end
      if (snap_read) begin
        store_read_addr  <= store_read_addr + 1'b1;
      end
      store_count <= store_count + COUNT_BITS'(write_now) + COUNT_BITS'(held_write) - COUNT_BITS'(snap_read);
      held_write  <= write_hold;
      if (write_hold) begin
        held_addr <= store_write_addr;
      end
      if (sample_lost) begin
        store_dropping <= 1'b1;
      end else if (store_half_free) begin
        store_dropping <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Snapshot SRAM ports
  // ==========================================================================

  // Each macro has its own write data register, which keeps a held sample
  // until its write goes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap0_men  <= 1'b0;
      snap0_wen  <= 1'b0;
      snap0_addr <= '0;
      snap0_din  <= 64'd0;
      snap1_men  <= 1'b0;
      snap1_wen  <= 1'b0;
      snap1_addr <= '0;
      snap1_din  <= 64'd0;
    end else begin
      snap0_men  <= macro_write[0] | (snap_read & !store_read_addr[0]);
      snap0_wen  <= macro_write[0];
      snap0_addr <= macro_write[0] ? macro_write_addr[0] : store_read_addr[STORE_BITS-1:1];
      snap1_men  <= macro_write[1] | (snap_read & store_read_addr[0]);
      snap1_wen  <= macro_write[1];
      snap1_addr <= macro_write[1] ? macro_write_addr[1] : store_read_addr[STORE_BITS-1:1];
      if (sample_write && !store_write_addr[0]) begin
        snap0_din <= {TYPE_SAMPLE, dec_lander, dec_index[26:0], dec_i, dec_q};
      end
      if (sample_write && store_write_addr[0]) begin
        snap1_din <= {TYPE_SAMPLE, dec_lander, dec_index[26:0], dec_i, dec_q};
      end
    end
  end

  // ==========================================================================
  // Lost samples
  // ==========================================================================

  // Losses are counted into one OVERFLOW record until it is written. A new
  // loss while the record still waits for log space extends the same record.
  always_ff @(posedge clk_overflow or negedge rst_n) begin
    if (!rst_n) begin
      overflow_first  <= 32'd0;
      overflow_lander <= '0;
    end else begin
      if (sample_lost && !overflow_open) begin
        overflow_first  <= dec_index;
        overflow_lander <= dec_lander;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_open   <= 1'b0;
      overflow_count  <= 23'd0;
      overflow_total  <= 32'd0;
    end else begin
      if (sample_lost) begin
        if (!overflow_open) begin
          overflow_open   <= 1'b1;
          overflow_count  <= 23'd1;
        end else if (overflow_count != '1) begin
          overflow_count  <= overflow_count + 23'd1;
        end
        if (overflow_total != '1) begin
          overflow_total  <= overflow_total + 32'd1;
        end
      end else if (overflow_go) begin
        overflow_open   <= 1'b0;
        overflow_count  <= 23'd0;
      end
    end
  end

  // ==========================================================================
  // Held log requests
  // ==========================================================================

  // Each source gets a one-entry holding register, so every ready is a flop
  // and no ready depends on another source's valid.
  assign context_take = log_valid & log_ready;
  assign gap_take     = gap_valid & gap_ready;
  assign skip_take    = skip_valid & skip_ready;

  always_ff @(posedge clk_context or negedge rst_n) begin
    if (!rst_n) begin
      context_lander <= '0;
      context_kind   <= 3'd0;
      context_offset <= 8'd0;
      context_value  <= 16'd0;
      context_index  <= 32'd0;
    end else begin
      context_lander <= log_lander;
      context_kind   <= log_kind;
      context_offset <= log_offset;
      context_value  <= log_value;
      context_index  <= log_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_full   <= 1'b0;
      log_ready      <= 1'b0;
    end else begin
      if (context_take) begin
        context_full   <= 1'b1;
      end else if (context_go) begin
        context_full   <= 1'b0;
      end
      log_ready <= !context_take & (!context_full | context_go);
    end
  end

  always_ff @(posedge clk_gap or negedge rst_n) begin
    if (!rst_n) begin
      gap_first_held <= 32'd0;
      gap_count_held <= 24'd0;
    end else begin
      gap_first_held <= gap_first;
      gap_count_held <= gap_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_full       <= 1'b0;
      gap_ready      <= 1'b0;
    end else begin
      if (gap_take) begin
        gap_full       <= 1'b1;
      end else if (gap_go) begin
        gap_full       <= 1'b0;
      end
      gap_ready <= !gap_take & (!gap_full | gap_go);
    end
  end

  always_ff @(posedge clk_skip or negedge rst_n) begin
    if (!rst_n) begin
      skip_lander_held <= '0;
      skip_count_held  <= 16'd0;
    end else begin
      skip_lander_held <= skip_lander;
      skip_count_held  <= skip_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_full        <= 1'b0;
      skip_ready       <= 1'b0;
    end else begin
      if (skip_take) begin
        skip_full        <= 1'b1;
      end else if (skip_go) begin
        skip_full        <= 1'b0;
      end
      skip_ready <= !skip_take & (!skip_full | skip_go);
    end
  end

  // ==========================================================================
  // Log write arbitration
  // ==========================================================================

  // Context entries may use reserved space, all others only unreserved space.
  // Priority: context, gap, skipped updates, overflow.
  assign reserved_sum    = {1'b0, log_count} + {1'b0, log_reserved};
  assign log_room        = !log_count[8];
  assign unreserved_room = (reserved_sum[9:8] == 2'b00);

  // Epoch entries carry no reservation, so they take unreserved space only
  assign context_go  = context_full & (context_kind == KIND_EPOCH ? unreserved_room : log_room);
  assign gap_go      = gap_full & unreserved_room & !context_go;
  assign skip_go     = skip_full & unreserved_room & !context_go & !gap_go;
  assign overflow_go = overflow_open & store_accepts & unreserved_room & !context_go & !gap_go & !skip_go;
  assign log_write   = context_go | gap_go | skip_go | overflow_go;

  always_comb begin
    if (context_go) begin
      log_record = {TYPE_LOG, context_lander, context_kind, context_offset, context_value, context_index};
    end else if (gap_go) begin
      log_record = {TYPE_EVENT, EVENT_GAP, 2'b00, gap_count_held, gap_first_held};
    end else if (skip_go) begin
      log_record = {TYPE_LOG, skip_lander_held, KIND_SKIPPED, 8'd0, skip_count_held, 32'd0};
    end else begin
      log_record = {TYPE_EVENT, EVENT_OVERFLOW, overflow_lander, overflow_count, overflow_first};
    end
  end

  // ==========================================================================
  // Log space reservation
  // ==========================================================================

  // A reservation holds two entries, although an update ends in exactly one
  // entry (applied or cancelled); the spare is headroom. log_space_ok keeps
  // two more entries free, so a reservation made one cycle after it was seen
  // high is still covered.
  always_comb begin
    if (!context_go) begin
      reserve_release = 2'd0;
    end else if (context_kind == KIND_UPDATE || context_kind == KIND_CANCEL) begin
      reserve_release = 2'd2;
    end else begin
      reserve_release = 2'd0;
    end
  end

  always_comb begin
    log_reserved_next = log_reserved;
    if (log_reserve) begin
      log_reserved_next = log_reserved_next + 9'd2;
    end
    if (log_reserved_next > {7'd0, reserve_release}) begin
      log_reserved_next = log_reserved_next - {7'd0, reserve_release};
    end else begin
      log_reserved_next = 9'd0;
    end
  end

  assign log_count_next     = log_count + {8'd0, log_write} - {8'd0, log_read};
  assign log_committed_next = {1'b0, log_count_next} + {1'b0, log_reserved_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_write_addr <= 8'd0;
      log_read_addr  <= 8'd0;
      log_count      <= 9'd0;
      log_reserved   <= 9'd0;
      log_space_ok   <= 1'b0;
    end else begin
      if (log_write) begin
        log_write_addr <= log_write_addr + 8'd1;
      end
      if (log_read) begin
        log_read_addr  <= log_read_addr + 8'd1;
      end
      log_count    <= log_count_next;
      log_reserved <= log_reserved_next;
      log_space_ok <= (log_committed_next <= 10'd252);
    end
  end

  // Log SRAM port, writes before reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_ram_men  <= 1'b0;
      log_ram_wen  <= 1'b0;
      log_ram_addr <= 8'd0;
      log_ram_din  <= 64'd0;
    end else begin
      log_ram_men  <= log_write | log_read;
      log_ram_wen  <= log_write;
      log_ram_addr <= log_write ? log_write_addr : log_read_addr;
      if (log_write) begin
        log_ram_din <= log_record;
      end
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // A read is issued only with a free output queue entry counted for it,
  // from issue until the entry leaves the queue. Log entries go first.
  assign credit_ok  = (credit != 3'(OUT_DEPTH));
  assign log_read   = credit_ok & (log_count != 9'd0) & !log_write;
  assign read_issue = log_read | snap_read;

  // Read return, two cycles after the address cycle, or three for the deep
  // store, whose macros load their read data on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      for (int k = 0; k < RETURN_STAGES; k++) begin
        read_source[k] <= SOURCE_LOG;
      end
    end else begin
      read_valid <= {read_valid[RETURN_STAGES-2:0], read_issue};
      if (log_read) begin
        read_source[0] <= SOURCE_LOG;
      end else if (store_read_addr[0]) begin
        read_source[0] <= SOURCE_SNAP1;
      end else begin
        read_source[0] <= SOURCE_SNAP0;
      end
      for (int k = 1; k < RETURN_STAGES; k++) begin
        read_source[k] <= read_source[k-1];
      end
    end
  end

  // Log read data of the deep store, one register later to match the store
  if (DEEP) begin : g_deep
    logic        clk_return;
    logic [63:0] log_return;

    olr_clock_gate u_gate_return (
      .clk         (clk),
      .enable      (read_valid[RETURN_STAGES-2] && read_source[RETURN_STAGES-2] == SOURCE_LOG),
      .test_enable (scan_en),
      .clk_out     (clk_return)
    );

    always_ff @(posedge clk_return or negedge rst_n) begin
      if (!rst_n) begin
        log_return <= 64'd0;
      end else begin
        log_return <= log_ram_dout;
      end
    end

    assign log_data = log_return;
  end else begin : g_direct
    assign log_data = log_ram_dout;
  end

  always_comb begin
    case (read_source[RETURN_STAGES-1])
      SOURCE_SNAP0: read_data = snap0_dout;
      SOURCE_SNAP1: read_data = snap1_dout;
      default:      read_data = log_data;
    endcase
  end

  // ==========================================================================
  // Output queue and stage
  // ==========================================================================

  assign out_load = !rec_valid | rec_ready;
  assign out_pop  = out_load & (out_count != 3'd0);

  // Head select, written as an AND-OR mux because the depth is not a power of two
  always_comb begin
    out_head = 64'd0;
    for (int k = 0; k < OUT_DEPTH; k++) begin
      if (out_read_slot == 3'(k)) begin
        out_head = out_head | out_queue[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit         <= 3'd0;
      out_count      <= 3'd0;
      out_write_slot <= 3'd0;
      out_read_slot  <= 3'd0;
    end else begin
      credit    <= credit + {2'd0, read_issue} - {2'd0, out_pop};
      out_count <= out_count + {2'd0, read_valid[RETURN_STAGES-1]} - {2'd0, out_pop};
      if (read_valid[RETURN_STAGES-1]) begin
        if (out_write_slot == 3'(OUT_DEPTH - 1)) begin
          out_write_slot <= 3'd0;
        end else begin
          out_write_slot <= out_write_slot + 3'd1;
        end
      end
      if (out_pop) begin
        if (out_read_slot == 3'(OUT_DEPTH - 1)) begin
          out_read_slot <= 3'd0;
        end else begin
          out_read_slot <= out_read_slot + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < OUT_DEPTH; k++) begin
        out_queue[k] <= 64'd0;
      end
    end else begin
      for (int k = 0; k < OUT_DEPTH; k++) begin
        if (out_write_slot == 3'(k)) begin
          out_queue[k] <= read_data;
        end
      end
    end
  end

  // rec_valid falls with rst_core_n, ahead of the core's reset on the next
  // edge, so that no record leaves while the pin is low.
  always_ff @(posedge clk or negedge rec_valid_rst_n) begin
    if (!rec_valid_rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      if (out_load) begin
        rec_valid <= out_pop;
      end
    end
  end

  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= 64'd0;
    end else begin
      if (out_pop) begin
        rec_data <= out_head;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rec_valid && !rec_ready |=> rec_valid && $stable(rec_data));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit <= 3'(OUT_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reserved_sum <= 10'd256);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) log_reserve |-> log_space_ok || $past(log_space_ok));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) store_used <= STORE_SIZE);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(snap_read && macro_write[store_read_addr[0]]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) held_write |-> !(sample_write && store_write_addr[0] == held_addr[0]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) snap_read |-> !(held_write && held_addr == store_read_addr));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) snap_read |-> !(write_now && store_write_addr == store_read_addr));
  /* verilator lint_on SYNCASYNCNET */

  // Deep store checks
  if (DEEP) begin : g_deep_checks
    logic [2:0] port_read;

    // Reads at the macro ports, which reach the output queue three edges on
    assign port_read = {snap1_men & !snap1_wen, snap0_men & !snap0_wen, log_ram_men & !log_ram_wen};

    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) snap0_men |=> !snap0_men);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) snap1_men |=> !snap1_men);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) held_write |-> !macro_busy[held_addr[0]]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) held_write |-> store_write_addr == held_addr + 1'b1);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0($past(port_read, 3)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_valid[RETURN_STAGES-1] == ($past(port_read, 3) != 3'd0));
    /* verilator lint_on SYNCASYNCNET */
  end

endmodule
