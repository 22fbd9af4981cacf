// Top register block

module agc_top_regs
  import agc_chain_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [RING_ADDR_W-1:0]       reg_addr,
  input  logic [RING_DATA_W-1:0]       reg_wdata,
  output logic                         reg_ack,
  output logic [RING_DATA_W-1:0]       reg_rdata,
  output logic                         linked_mode,
  output logic [NUM_CHAINS-1:0]        link_mask,
  output logic                         link_written,
  output logic [DELAY_W-1:0]           delay,
  output logic                         delay_written,
  output logic [3:0]                   rssi_log2,
  output logic                         rssi_restart,
  output logic [(1<<CODE_W)*16-1:0]    atten_power,
  input  logic [NUM_CHAINS*CODE_W-1:0] codes,
  input  logic                         update_valid,
  input  logic [NUM_CHAINS*22-1:0]     rssi,
  input  logic [8:0]                   log_ptr,
  input  logic                         log_wrapped,
  output logic                         log_read_req,
  output logic [9:0]                   log_read_addr,
  input  logic                         log_read_ack,
  input  logic [31:0]                  log_read_data
);

  localparam int ATTEN_W = 16;
  localparam int RSSI_W  = 22;
  localparam int CODES   = 1 << CODE_W;

  localparam logic [31:0] ID_VALUE = 32'h4147_5401;

  localparam logic [15:0] ADDR_ID        = 16'h000;
  localparam logic [15:0] ADDR_MODE      = 16'h001;
  localparam logic [15:0] ADDR_LINK_MASK = 16'h002;
  localparam logic [15:0] ADDR_DELAY     = 16'h003;
  localparam logic [15:0] ADDR_RSSI_LOG2 = 16'h004;
  localparam logic [15:0] ADDR_CODES     = 16'h005;
  localparam logic [15:0] ADDR_LOG_PTR   = 16'h006;
  localparam logic [15:0] ADDR_UPDATES   = 16'h007;

  localparam logic [3:0] RSSI_LOG2_MAX     = 4'd8;
  localparam logic [3:0] RSSI_LOG2_DEFAULT = 4'd4;

  // Defaults round(1024 * 10^(c/10)), code 0 last
  localparam logic [CODES*ATTEN_W-1:0] ATTEN_DEFAULT = {
    16'd32382, 16'd25722, 16'd20431, 16'd16229,
    16'd12891, 16'd10240, 16'd8134,  16'd6461,
    16'd5132,  16'd4077,  16'd3238,  16'd2572,
    16'd2043,  16'd1623,  16'd1289,  16'd1024
  };

  logic [ATTEN_W-1:0] atten_q [CODES];
  logic [31:0]        updates_q;
  logic               atten_hit;
  logic               rssi_hit;
  logic               log_hit;
  logic               write_strobe;
  logic [DELAY_W-1:0] delay_field;
  logic [DELAY_W-1:0] delay_clamped;
  logic [3:0]         rssi_log2_clamped;
  logic [31:0]        read_value;
  logic [RSSI_W-1:0]  rssi_chain [NUM_CHAINS];

  // Decode address ranges
  assign atten_hit    = reg_addr[15:4] == 12'h001;
  assign rssi_hit     = reg_addr[15:2] == 14'h0008;
  assign log_hit      = reg_addr[15:10] == 6'b000001;
  assign write_strobe = reg_req & reg_write;

  // Clamp written values
  assign delay_field = reg_wdata[DELAY_W-1:0];

  always_comb begin
    delay_clamped = delay_field;
    if (delay_field < DELAY_W'(DELAY_MIN)) begin
      delay_clamped = DELAY_W'(DELAY_MIN);
    end
    if (delay_field > DELAY_W'(DELAY_MAX)) begin
      delay_clamped = DELAY_W'(DELAY_MAX);
    end
  end

  assign rssi_log2_clamped = (reg_wdata[3:0] > RSSI_LOG2_MAX) ? RSSI_LOG2_MAX : reg_wdata[3:0];

  // Write configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linked_mode   <= 1'b0;
      link_mask     <= '1;
      link_written  <= 1'b0;
      delay         <= DELAY_W'(DELAY_DEFAULT);
      delay_written <= 1'b0;
      rssi_log2     <= RSSI_LOG2_DEFAULT;
      rssi_restart  <= 1'b0;
      for (int c = 0; c < CODES; c++) begin
        atten_q[c] <= ATTEN_DEFAULT[c*ATTEN_W +: ATTEN_W];
      end
    end else begin
      link_written  <= write_strobe && (reg_addr == ADDR_MODE || reg_addr == ADDR_LINK_MASK);
      delay_written <= write_strobe && reg_addr == ADDR_DELAY;
      rssi_restart  <= write_strobe && reg_addr == ADDR_RSSI_LOG2;
      if (write_strobe && reg_addr == ADDR_MODE) begin
        linked_mode <= reg_wdata[0];
      end
      if (write_strobe && reg_addr == ADDR_LINK_MASK) begin
        link_mask <= reg_wdata[NUM_CHAINS-1:0];
      end
      if (write_strobe && reg_addr == ADDR_DELAY) begin
        delay <= delay_clamped;
      end
      if (write_strobe && reg_addr == ADDR_RSSI_LOG2) begin
        rssi_log2 <= rssi_log2_clamped;
      end
      if (write_strobe && atten_hit) begin
        atten_q[reg_addr[3:0]] <= reg_wdata[ATTEN_W-1:0];
      end
    end
  end

  for (genvar c = 0; c < CODES; c++) begin : gen_atten
    assign atten_power[c*ATTEN_W +: ATTEN_W] = atten_q[c];
  end

  // Count updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updates_q <= '0;
    end else if (update_valid) begin
      updates_q <= updates_q + 1'b1;
    end
  end

  // Select read data
  for (genvar n = 0; n < NUM_CHAINS; n++) begin : gen_rssi
    assign rssi_chain[n] = rssi[n*RSSI_W +: RSSI_W];
  end

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_MODE:      read_value = 32'(linked_mode);
      ADDR_LINK_MASK: read_value = 32'(link_mask);
      ADDR_DELAY:     read_value = 32'(delay);
      ADDR_RSSI_LOG2: read_value = 32'(rssi_log2);
      ADDR_CODES:     read_value = 32'(codes);
      ADDR_LOG_PTR:   read_value = 32'({log_wrapped, log_ptr});
      ADDR_UPDATES:   read_value = updates_q;
      default: begin
        if (atten_hit) begin
          read_value = 32'(atten_q[reg_addr[3:0]]);
        end
        if (rssi_hit) begin
          read_value = 32'(rssi_chain[reg_addr[1:0]]);
        end
      end
    endcase
  end

  // Pass event-log reads on
  assign log_read_req  = reg_req & ~reg_write & log_hit;
  assign log_read_addr = reg_addr[9:0];

  // Answer the ring node
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= (reg_req & ~log_read_req) | log_read_ack;
      if (log_read_ack) begin
        reg_rdata <= log_read_data;
      end else if (reg_req && reg_write) begin
        reg_rdata <= reg_wdata;
      end else if (reg_req) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
