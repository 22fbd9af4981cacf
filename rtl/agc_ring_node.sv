// Register ring node

module agc_ring_node
  import agc_chain_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   sample_clk,
  input  logic                   sample_rst_n,
  input  logic                   in_frame,
  input  logic [7:0]             in_data,
  output logic                   out_frame,
  output logic [7:0]             out_data,
  output logic                   reg_req,
  output logic                   reg_write,
  output logic [RING_ADDR_W-1:0] reg_addr,
  output logic [RING_DATA_W-1:0] reg_wdata,
  input  logic                   reg_ack,
  input  logic [RING_DATA_W-1:0] reg_rdata
);

  localparam int TIMER_W = 5;

  localparam logic [TIMER_W-1:0] TIMEOUT_LAST = TIMER_W'(31);
  localparam logic [2:0]         LAST_BYTE    = 3'(FRAME_BYTES - 1);

  typedef enum logic [1:0] {
    PASS,
    RECEIVE,
    WAIT,
    SEND
  } ring_state_t;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    DONE
  } access_state_t;

  ring_state_t            state_q;
  logic [2:0]             in_index_q;
  logic                   header;
  logic                   execute;
  logic [7:0]             pass_data;
  logic [7:0]             send_data;
  logic                   error_in_q;
  logic                   failed_q;
  logic [TIMER_W-1:0]     timer_q;
  logic [2:0]             send_index_q;
  logic                   req_q;
  logic                   stale_q;
  logic                   ack_sync;
  logic                   ready_sync;
  logic                   out_frame_q;
  logic [7:0]             out_data_q;
  logic                   load_header;
  logic                   load_addr;
  logic                   load_data;
  logic                   load_rdata;
  logic                   hold_write_q;
  logic [RING_ADDR_W-1:0] hold_addr_q;
  logic [RING_DATA_W-1:0] hold_data_q;
  access_state_t          access_q;
  logic                   req_sync;
  logic                   armed_q;
  logic                   dropped_q;
  logic                   ack_q;
  logic                   reg_req_q;
  logic [RING_DATA_W-1:0] rdata_hold_q;

  // Find the header byte. The index leaves reset at its end value, so the
  // rest of a frame cut by the reset is dropped, not taken for a new one.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_index_q <= 3'd7;
    end else if (!in_frame) begin
      in_index_q <= '0;
    end else if (in_index_q != 3'd7) begin
      in_index_q <= in_index_q + 3'd1;
    end
  end

  assign header  = in_frame && in_index_q == 3'd0;
  assign execute = header && !in_data[5] && in_data[2:0] == 3'd0;

  // Count the hop down on a frame that is not done
  always_comb begin
    pass_data = in_data;
    if (header && !in_data[5]) begin
      pass_data[2:0] = in_data[2:0] - 3'd1;
    end
  end

  // Build the answer frame
  always_comb begin
    case (send_index_q)
      3'd0:    send_data = {hold_write_q, error_in_q || failed_q, 1'b1, 5'b00000};
      3'd1:    send_data = hold_addr_q[15:8];
      3'd2:    send_data = hold_addr_q[7:0];
      3'd3:    send_data = hold_data_q[31:24];
      3'd4:    send_data = hold_data_q[23:16];
      3'd5:    send_data = hold_data_q[15:8];
      default: send_data = hold_data_q[7:0];
    endcase
  end

  // Execute, hold and forward frames. While a timed-out access is still
  // open, frames for this node pass on the fly with done and error set, so
  // the held address and data stay as the sample side may still use them.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state_q      <= PASS;
      out_frame_q  <= 1'b0;
      out_data_q   <= '0;
      error_in_q   <= 1'b0;
      failed_q     <= 1'b0;
      timer_q      <= '0;
      send_index_q <= '0;
      req_q        <= 1'b0;
      stale_q      <= 1'b0;
    end else begin
      if (stale_q && req_q && (ack_sync || !ready_sync)) begin
        req_q <= 1'b0;
      end
      if (stale_q && !req_q && !ack_sync) begin
        stale_q <= 1'b0;
      end

      case (state_q)
        PASS: begin
          out_frame_q <= in_frame && in_index_q != 3'd7;
          out_data_q  <= pass_data;
          if (execute && stale_q) begin
            out_data_q <= in_data | 8'h60;
          end else if (execute) begin
            out_frame_q <= 1'b0;
            error_in_q  <= in_data[6];
            state_q     <= RECEIVE;
          end
        end

        RECEIVE: begin
          out_frame_q <= 1'b0;
          timer_q     <= '0;
          if (!in_frame) begin
            state_q <= PASS;
          end else if (in_index_q == LAST_BYTE) begin
            state_q <= WAIT;
          end
        end

        WAIT: begin
          out_frame_q  <= 1'b0;
          timer_q      <= timer_q + 1'b1;
          send_index_q <= '0;
          if (!ready_sync) begin
            req_q    <= 1'b0;
            failed_q <= 1'b1;
            state_q  <= SEND;
          end else if (req_q && ack_sync) begin
            req_q    <= 1'b0;
            failed_q <= 1'b0;
            state_q  <= SEND;
          end else if (timer_q == TIMEOUT_LAST) begin
            stale_q  <= req_q;
            failed_q <= 1'b1;
            state_q  <= SEND;
          end else if (!req_q && !ack_sync) begin
            req_q <= 1'b1;
          end
        end

        default: begin
          out_frame_q  <= 1'b1;
          out_data_q   <= send_data;
          send_index_q <= send_index_q + 3'd1;
          if (send_index_q == LAST_BYTE) begin
            state_q <= PASS;
          end
        end
      endcase
    end
  end

  // Hold the access for the sample side. These registers have no reset,
  // so that a ring reset never changes a word that the sample side reads.
  assign load_header = state_q == PASS && execute && !stale_q;
  assign load_addr   = state_q == RECEIVE && in_frame && in_index_q <= 3'd2;
  assign load_data   = state_q == RECEIVE && in_frame && in_index_q >= 3'd3;
  assign load_rdata  = state_q == WAIT && ready_sync && req_q && ack_sync && !hold_write_q;

  always_ff @(posedge ring_clk) begin
    if (load_header) begin
      hold_write_q <= in_data[7];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (load_addr) begin
      hold_addr_q <= {hold_addr_q[7:0], in_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (load_data) begin
      hold_data_q <= {hold_data_q[23:0], in_data};
    end else if (load_rdata) begin
      hold_data_q <= rdata_hold_q;
    end
  end

  // Synchronize the acknowledge and the ready flag. The acknowledge reads
  // high in reset, so no request starts before its true level is seen.
  agc_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  agc_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (armed_q),
    .q     (ready_sync)
  );

  assign out_frame = out_frame_q;
  assign out_data  = out_data_q;

  // Hold the request high in reset, so that a request already standing
  // when the reset ends is never taken
  agc_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  // Make one access per request. A request that falls during the access
  // was abandoned by a ring reset, so it gets no acknowledge.
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      access_q  <= IDLE;
      armed_q   <= 1'b0;
      dropped_q <= 1'b0;
      ack_q     <= 1'b0;
      reg_req_q <= 1'b0;
    end else begin
      reg_req_q <= 1'b0;
      if (!req_sync) begin
        armed_q <= 1'b1;
      end

      case (access_q)
        IDLE: begin
          if (armed_q && req_sync) begin
            reg_req_q <= 1'b1;
            dropped_q <= 1'b0;
            access_q  <= ACCESS;
          end
        end

        ACCESS: begin
          if (!req_sync) begin
            dropped_q <= 1'b1;
          end
          if (reg_ack && (dropped_q || !req_sync)) begin
            access_q <= IDLE;
          end else if (reg_ack) begin
            ack_q    <= 1'b1;
            access_q <= DONE;
          end
        end

        default: begin
          if (!req_sync) begin
            ack_q    <= 1'b0;
            access_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge sample_clk) begin
    if (reg_ack) begin
      rdata_hold_q <= reg_rdata;
    end
  end

  assign reg_req   = reg_req_q;
  assign reg_write = hold_write_q;
  assign reg_addr  = hold_addr_q;
  assign reg_wdata = hold_data_q;

endmodule
