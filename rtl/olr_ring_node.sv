// ============================================================================
// olr_ring_node.sv
// Register ring node, ring clock side
// ============================================================================

module olr_ring_node
  import olr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        req,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [47:0] req_wdata,
  input  logic        ack,
  input  logic [1:0]  ack_status,
  input  logic [47:0] ack_rdata,
  input  logic        core_ready
);

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  // Worst-case response, ring 50 ns, core 7.52 ns. A read raises req at the
  // edge after byte 3, and byte 4 enters the last stage 11 cycles later. A
  // write raises req after byte 10, whose status enters 10 cycles later.
  // Core side: req synchroniser 4 cycles, address capture 1, reset check 4,
  // table request 1, tab_*_ack at most 16 with ack raised on it: 26 cycles
  // or 196 ns, inside 4 ring cycles. Ring side: ack synchroniser up to 3
  // edges more and the result register 1, so the result is ready 8 cycles
  // after req, 3 cycles before a read needs it and 2 before a write does.
  localparam int DELAY = 12;

  logic [8:0] line [DELAY];
  logic [7:0] out_byte;
  logic       out_replace;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++) begin
        line[i] <= 9'd0;
      end
    end else begin
      line[0] <= {ring_in_valid, ring_in_data};
      for (int i = 1; i < DELAY - 1; i++) begin
        line[i] <= line[i-1];
      end
      line[DELAY-1] <= {line[DELAY-2][8], out_replace ? out_byte : line[DELAY-2][7:0]};
    end
  end

  assign ring_out_valid = line[DELAY-1][8];
  assign ring_out_data  = line[DELAY-1][7:0];

  // --------------------------------------------------------------------------
  // Input packet decode
  // --------------------------------------------------------------------------

  // Packets are decoded at the pins. Reads are issued after byte 3, writes
  // only once the status byte is seen to be zero.
  localparam logic [7:0] STATUS_DONE  = 8'h01;
  localparam logic [7:0] STATUS_BUSY  = 8'h02;
  localparam logic [7:0] STATUS_ERROR = 8'h03;

  logic [3:0]  in_count;
  logic        in_write;
  logic        in_command_ok;
  logic        in_mine;
  logic [15:0] in_addr;
  logic [47:0] in_data;
  logic [7:0]  read_status;
  logic        read_issued;
  logic        idle;
  logic        ack_sync;
  logic        ready_sync;
  logic        issue_tag;
  logic        read_tag;
  logic        issue_read;
  logic        issue_write;
  logic        status_zero;

  assign idle        = !req && !ack_sync;
  assign status_zero = (ring_in_data == 8'h00);
  assign issue_read  = ring_in_valid && (in_count == 4'd3) && in_mine && !in_write && in_command_ok && idle && ready_sync;
  assign issue_write = ring_in_valid && (in_count == 4'd10) && in_mine && in_write && in_command_ok && status_zero && idle && ready_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count      <= 4'd0;
      in_write      <= 1'b0;
      in_command_ok <= 1'b0;
      in_mine       <= 1'b0;
      in_addr       <= 16'd0;
      in_data       <= 48'd0;
      read_status   <= 8'h00;
      read_issued   <= 1'b0;
      read_tag      <= 1'b0;
    end else if (!ring_in_valid) begin
      in_count <= 4'd0;
    end else begin
      in_count <= (in_count == 4'd10) ? 4'd0 : in_count + 4'd1;
      case (in_count)
        4'd0: begin
          in_write      <= ring_in_data[7];
          in_command_ok <= (ring_in_data[6:0] == 7'd0);
        end
        4'd1: in_mine <= (ring_in_data == NODE_ADDRESS);
        4'd2: in_addr[15:8] <= ring_in_data;
        4'd3: begin
          in_addr[7:0] <= ring_in_data;
          read_issued  <= issue_read;
          read_tag     <= !issue_tag;
          if (!in_command_ok) begin
            read_status <= STATUS_ERROR;
          end else if (!idle) begin
            read_status <= STATUS_BUSY;
          end else if (!ready_sync) begin
            read_status <= STATUS_ERROR;
          end else begin
            read_status <= STATUS_DONE;
          end
        end
        4'd4: in_data[7:0]   <= ring_in_data;
        4'd5: in_data[15:8]  <= ring_in_data;
        4'd6: in_data[23:16] <= ring_in_data;
        4'd7: in_data[31:24] <= ring_in_data;
        4'd8: in_data[39:32] <= ring_in_data;
        4'd9: in_data[47:40] <= ring_in_data;
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Packet summary for the output side
  // --------------------------------------------------------------------------

  // Written when the status byte arrives, which is before the packet's byte 4
  // reaches the last stage, and held until the next packet's status byte,
  // which is after this packet's status byte has left.
  logic       summary_mine;
  logic       summary_read;
  logic       summary_issued;
  logic       summary_tag;
  logic [7:0] summary_status;
  logic       summary_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_mine   <= 1'b0;
      summary_read   <= 1'b0;
      summary_issued <= 1'b0;
      summary_tag    <= 1'b0;
      summary_status <= 8'h00;
    end else if (ring_in_valid && in_count == 4'd10) begin
      summary_mine <= in_mine && status_zero;
      summary_read <= !in_write;
      if (!in_write) begin
        summary_issued <= read_issued;
        summary_tag    <= read_tag;
        summary_status <= read_status;
      end else begin
        summary_issued <= issue_write;
        summary_tag    <= !issue_tag;
        if (!in_command_ok) begin
          summary_status <= STATUS_ERROR;
        end else if (!idle) begin
          summary_status <= STATUS_BUSY;
        end else if (!ready_sync) begin
          summary_status <= STATUS_ERROR;
        end else begin
          summary_status <= STATUS_DONE;
        end
      end
    end else if (summary_done) begin
      summary_mine <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Request and acknowledge
  // --------------------------------------------------------------------------

  // Address and data are held with req until ack. Each request carries a tag
  // bit, so a packet never takes the result of another.
  //
  // Without ack the request is dropped at a deadline, the last edge at which
  // the result still reaches the packet (edge 10 after a write is issued, 11
  // after a read), and answered error. The core executes a request at most
  // 26 core cycles after req rises, or not at all, so ack_sync is settled
  // by edge 8 and the deadline cannot race with a late execution. Orderings
  // around a core reset:
  //   reset before req, or before the core executes: the register sequence
  //   restarts waiting for req low and never runs this request, so no ack
  //   comes and the deadline answer of error is true.
  //   execution before reset: ack is kept through the reset by the core's
  //   ring half and seen before the deadline, so the answer is done.
  //   release before or after ack is seen: ack falls only once req is seen
  //   low, and no new request is taken before that.
  logic        result_valid;
  logic [3:0]  deadline_count;
  logic        result_tag;
  logic        result_ok;
  logic [47:0] result_rdata;

  olr_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  olr_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req            <= 1'b0;
      req_we         <= 1'b0;
      req_addr       <= 16'd0;
      req_wdata      <= 48'd0;
      deadline_count <= 4'd0;
      issue_tag      <= 1'b0;
      result_valid   <= 1'b0;
      result_tag     <= 1'b0;
      result_ok      <= 1'b0;
      result_rdata   <= 48'd0;
    end else if (issue_read || issue_write) begin
      req            <= 1'b1;
      req_we         <= issue_write;
      req_addr       <= issue_write ? in_addr : {in_addr[15:8], ring_in_data};
      req_wdata      <= in_data;
      deadline_count <= issue_write ? 4'd9 : 4'd10;
      issue_tag      <= !issue_tag;
    end else if (req && ack_sync) begin
      req            <= 1'b0;
      result_valid   <= 1'b1;
      result_tag     <= issue_tag;
      result_ok      <= (ack_status == 2'b01);
      result_rdata   <= ack_rdata;
    end else if (req && deadline_count == 4'd0) begin
      req            <= 1'b0;
      result_valid   <= 1'b1;
      result_tag     <= issue_tag;
      result_ok      <= 1'b0;
    end else if (req) begin
      deadline_count <= deadline_count - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output replacement
  // --------------------------------------------------------------------------

  // The result of a read is taken at byte 4 and used through byte 10. An
  // access that has no result by then reports an error.
  logic [3:0]  out_count;
  logic        out_valid;
  logic        out_data_ok;
  logic [7:0]  out_status;
  logic [47:0] out_rdata;
  logic        result_ready;
  logic [7:0]  result_status;

  assign out_valid     = line[DELAY-2][8];
  assign result_ready  = summary_issued && result_valid && (result_tag == summary_tag);
  assign summary_done  = out_valid && (out_count == 4'd10);
  assign result_status = (result_ready && result_ok) ? STATUS_DONE : STATUS_ERROR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count   <= 4'd0;
      out_data_ok <= 1'b0;
      out_status  <= 8'h00;
      out_rdata   <= 48'd0;
    end else if (!out_valid) begin
      out_count <= 4'd0;
    end else begin
      out_count <= (out_count == 4'd10) ? 4'd0 : out_count + 4'd1;
      if (out_count == 4'd4) begin
        out_data_ok <= summary_read && result_ready && result_ok;
        out_status  <= (summary_read && summary_issued) ? result_status : summary_status;
        out_rdata   <= {8'd0, result_rdata[47:8]};
      end else begin
        out_rdata   <= {8'd0, out_rdata[47:8]};
      end
    end
  end

  always_comb begin
    out_replace = 1'b0;
    out_byte    = 8'h00;
    if (out_valid && summary_mine) begin
      if (out_count == 4'd4) begin
        out_replace = summary_read && result_ready && result_ok;
        out_byte    = result_rdata[7:0];
      end else if (out_count >= 4'd5 && out_count <= 4'd9) begin
        out_replace = out_data_ok;
        out_byte    = out_rdata[7:0];
      end else if (out_count == 4'd10) begin
        out_replace = 1'b1;
        if (summary_read) begin
          out_byte = out_status;
        end else if (summary_issued) begin
          out_byte = result_status;
        end else begin
          out_byte = summary_status;
        end
      end
    end
  end

endmodule
