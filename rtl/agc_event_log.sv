// Gain event log

module agc_event_log
  import agc_chain_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         update_valid,
  input  logic                         update_recovery,
  input  logic                         update_linked,
  input  logic [NUM_CHAINS-1:0]        update_mask,
  input  logic [NUM_CHAINS*CODE_W-1:0] update_codes,
  input  logic                         read_req,
  input  logic [9:0]                   read_addr,
  output logic                         read_ack,
  output logic [31:0]                  read_data,
  output logic [8:0]                   log_ptr,
  output logic                         log_wrapped
);

  localparam int TIME_STAMP_W = 32;
  localparam int FIELDS_W     = 2 + NUM_CHAINS + NUM_CHAINS * CODE_W;
  localparam int ENTRY_W      = 64;
  localparam int GAP_W        = ENTRY_W - TIME_STAMP_W - FIELDS_W;

  logic                    log_clk;
  logic                    clock_enable;
  logic [TIME_STAMP_W-1:0] time_q;
  logic                    counting_q;
  logic [8:0]              ptr_q;
  logic                    wrapped_q;
  logic                    read_pending_q;
  logic [8:0]              read_entry_q;
  logic                    read_half_q;
  logic                    mem_en_q;
  logic                    mem_we_q;
  logic [8:0]              mem_addr_q;
  logic [TIME_STAMP_W-1:0] mem_time_q;
  logic [FIELDS_W-1:0]     mem_fields_q;
  logic [ENTRY_W-1:0]      mem_rd_data;
  logic                    capture_enable_q;
  logic [TIME_STAMP_W-1:0] capture_time_q;
  logic [FIELDS_W-1:0]     capture_fields_q;
  logic                    read_ack_q;

  // Count cycles from the recovery update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting_q <= 1'b0;
      time_q     <= '0;
    end else begin
      if (update_valid && update_recovery) begin
        counting_q <= 1'b1;
      end
      if (counting_q || (update_valid && update_recovery)) begin
        time_q <= time_q + 1'b1;
      end
    end
  end

  // Advance the write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr_q     <= '0;
      wrapped_q <= 1'b0;
    end else if (update_valid) begin
      ptr_q <= ptr_q + 1'b1;
      if (&ptr_q) begin
        wrapped_q <= 1'b1;
      end
    end
  end

  assign log_ptr     = ptr_q;
  assign log_wrapped = wrapped_q;

  // Sequence macro accesses
  // A read waits in read_pending_q for a cycle without an update, because writes go first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q   <= 1'b0;
      mem_en_q         <= 1'b0;
      mem_we_q         <= 1'b0;
      capture_enable_q <= 1'b0;
      read_ack_q       <= 1'b0;
    end else begin
      read_pending_q   <= read_req | (read_pending_q & update_valid);
      mem_en_q         <= update_valid | read_pending_q;
      mem_we_q         <= update_valid;
      capture_enable_q <= mem_en_q & ~mem_we_q;
      read_ack_q       <= capture_enable_q;
    end
  end

  // Gate the data registers
  assign clock_enable = update_valid | read_req | read_pending_q | capture_enable_q;

  agc_clock_gate u_log_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  // Hold the read address
  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry_q <= '0;
      read_half_q  <= 1'b0;
    end else if (read_req) begin
      read_entry_q <= read_addr[9:1];
      read_half_q  <= read_addr[0];
    end
  end

  // Register macro address and data
  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr_q   <= '0;
      mem_time_q   <= '0;
      mem_fields_q <= '0;
    end else begin
      mem_addr_q   <= update_valid ? ptr_q : read_entry_q;
      mem_time_q   <= time_q;
      mem_fields_q <= {update_recovery, update_linked, update_mask, update_codes};
    end
  end

  agc_sram_1p_512x64 u_log (
    .clk     (clk),
    .en      (mem_en_q),
    .wr_en   (mem_we_q),
    .addr    (mem_addr_q),
    .wr_data ({mem_time_q, {GAP_W{1'b0}}, mem_fields_q}),
    .rd_data (mem_rd_data)
  );

  // Capture read data at the macro pins
  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_time_q   <= '0;
      capture_fields_q <= '0;
    end else begin
      capture_time_q   <= mem_rd_data[ENTRY_W-1 -: TIME_STAMP_W];
      capture_fields_q <= mem_rd_data[FIELDS_W-1:0];
    end
  end

  // Select the half
  assign read_ack  = read_ack_q;
  assign read_data = read_half_q ? capture_time_q : {{(32-FIELDS_W){1'b0}}, capture_fields_q};

endmodule
