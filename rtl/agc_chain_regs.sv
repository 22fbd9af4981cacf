// Chain register block

module agc_chain_regs
  import agc_chain_pkg::*;
#(
  localparam int NUM_CODES = 1 << CODE_W,
  localparam int COUNT_W   = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                reg_req,
  input  logic                                reg_write,
  input  logic [RING_ADDR_W-1:0]              reg_addr,
  input  logic [RING_DATA_W-1:0]              reg_wdata,
  output logic                                reg_ack,
  output logic [RING_DATA_W-1:0]              reg_rdata,
  output logic [15:0]                         thr_high,
  output logic [15:0]                         thr_low,
  output logic [15:0]                         attack_hold,
  output logic [15:0]                         release_hold,
  output logic [3:0]                          window_log2,
  output logic [7:0]                          analog_latency,
  output logic [15:0]                         loop_hold,
  output logic [2:0]                          loop_shift,
  output logic [NUM_CODES-1:0][GAIN_W-1:0]    comp_table,
  output logic [NUM_CARRIERS-1:0][7:0]        loop_target,
  input  logic [CODE_W-1:0]                   code_at_mult,
  input  logic [CODE_W-1:0]                   code_at_input,
  input  logic [CODE_W-1:0]                   wanted,
  input  logic [COUNT_W-1:0]                  queue_count,
  input  logic                                busy,
  input  logic                                comp_ready,
  input  logic                                filled,
  input  logic [15:0]                         peak,
  input  logic [POWER_W-1:0]                  power,
  input  logic [CODE_W-1:0]                   power_code,
  input  logic [DELAY_W-1:0]                  delay,
  input  logic [8:0]                          hist_ptr,
  input  logic [NUM_CARRIERS-1:0][11:0]       loop_acc,
  output logic                                hist_rd_req,
  output logic [8:0]                          hist_rd_addr,
  input  logic                                hist_rd_ack,
  input  logic [15:0]                         hist_rd_data
);

  localparam logic [31:0] CHAIN_ID = 32'h4147_4301;

  localparam logic [15:0] ADDR_ID             = 16'h000;
  localparam logic [15:0] ADDR_THR_HIGH       = 16'h001;
  localparam logic [15:0] ADDR_THR_LOW        = 16'h002;
  localparam logic [15:0] ADDR_ATTACK_HOLD    = 16'h003;
  localparam logic [15:0] ADDR_RELEASE_HOLD   = 16'h004;
  localparam logic [15:0] ADDR_WINDOW_LOG2    = 16'h005;
  localparam logic [15:0] ADDR_ANALOG_LATENCY = 16'h006;
  localparam logic [15:0] ADDR_LOOP_HOLD      = 16'h007;
  localparam logic [15:0] ADDR_LOOP_SHIFT     = 16'h008;
  localparam logic [15:0] ADDR_STATUS         = 16'h009;
  localparam logic [15:0] ADDR_PEAK           = 16'h00A;
  localparam logic [15:0] ADDR_POWER          = 16'h00B;
  localparam logic [15:0] ADDR_DELAY          = 16'h00C;
  localparam logic [15:0] ADDR_HIST_PTR       = 16'h00D;
  localparam logic [15:0] ADDR_COMP           = 16'h010;
  localparam logic [15:0] ADDR_TARGET         = 16'h020;
  localparam logic [15:0] ADDR_LOOP_ACC       = 16'h028;
  localparam logic [15:0] ADDR_HISTORY        = 16'h200;

  // Compensation words round(16384 * 10^(c/20)), code 0 in the low bits
  localparam logic [NUM_CODES*GAIN_W-1:0] COMP_RESET = {
    18'd92134, 18'd82115, 18'd73185, 18'd65226,
    18'd58133, 18'd51811, 18'd46176, 18'd41155,
    18'd36679, 18'd32690, 18'd29135, 18'd25967,
    18'd23143, 18'd20626, 18'd18383, 18'd16384
  };

  localparam int NUM_FIELDS = 8;

  localparam int F_THR_HIGH       = 0;
  localparam int F_THR_LOW        = 1;
  localparam int F_ATTACK_HOLD    = 2;
  localparam int F_RELEASE_HOLD   = 3;
  localparam int F_WINDOW_LOG2    = 4;
  localparam int F_ANALOG_LATENCY = 5;
  localparam int F_LOOP_HOLD      = 6;
  localparam int F_LOOP_SHIFT     = 7;

  logic                          write;
  logic [NUM_FIELDS-1:0]         field_write;
  logic [NUM_FIELDS-1:0]         field_clk;
  logic [NUM_CODES-1:0]          comp_write;
  logic [NUM_CODES-1:0]          comp_clk;
  logic [NUM_CARRIERS-1:0]       target_write;
  logic [NUM_CARRIERS-1:0]       target_clk;
  logic [15:0]                   hold_value;
  logic [3:0]                    window_value;
  logic [7:0]                    latency_value;
  logic [15:0]                   thr_high_q;
  logic [15:0]                   thr_low_q;
  logic [15:0]                   attack_hold_q;
  logic [15:0]                   release_hold_q;
  logic [3:0]                    window_log2_q;
  logic [7:0]                    analog_latency_q;
  logic [15:0]                   loop_hold_q;
  logic [2:0]                    loop_shift_q;
  logic [NUM_CODES-1:0][GAIN_W-1:0] comp_q;
  logic [NUM_CARRIERS-1:0][7:0]  target_q;
  logic                          history_read;
  logic [RING_DATA_W-1:0]        read_word;
  logic                          reg_ack_q;
  logic [RING_DATA_W-1:0]        reg_rdata_q;

  // Decode writes
  assign write = reg_req && reg_write;

  assign field_write[F_THR_HIGH]       = write && reg_addr == ADDR_THR_HIGH;
  assign field_write[F_THR_LOW]        = write && reg_addr == ADDR_THR_LOW;
  assign field_write[F_ATTACK_HOLD]    = write && reg_addr == ADDR_ATTACK_HOLD;
  assign field_write[F_RELEASE_HOLD]   = write && reg_addr == ADDR_RELEASE_HOLD;
  assign field_write[F_WINDOW_LOG2]    = write && reg_addr == ADDR_WINDOW_LOG2;
  assign field_write[F_ANALOG_LATENCY] = write && reg_addr == ADDR_ANALOG_LATENCY;
  assign field_write[F_LOOP_HOLD]      = write && reg_addr == ADDR_LOOP_HOLD;
  assign field_write[F_LOOP_SHIFT]     = write && reg_addr == ADDR_LOOP_SHIFT;

  for (genvar c = 0; c < NUM_CODES; c++) begin : g_comp_write
    assign comp_write[c] = write && reg_addr == ADDR_COMP + 16'(c);
  end

  for (genvar n = 0; n < NUM_CARRIERS; n++) begin : g_target_write
    assign target_write[n] = write && reg_addr == ADDR_TARGET + 16'(n);
  end

  // Gate the clock of each register, which changes only on a write
  for (genvar f = 0; f < NUM_FIELDS; f++) begin : g_field_gate
    agc_clock_gate u_gate (
      .clk       (clk),
      .enable    (field_write[f]),
      .scan_en   (scan_en),
      .gated_clk (field_clk[f])
    );
  end

  for (genvar c = 0; c < NUM_CODES; c++) begin : g_comp_gate
    agc_clock_gate u_gate (
      .clk       (clk),
      .enable    (comp_write[c]),
      .scan_en   (scan_en),
      .gated_clk (comp_clk[c])
    );
  end

  for (genvar n = 0; n < NUM_CARRIERS; n++) begin : g_target_gate
    agc_clock_gate u_gate (
      .clk       (clk),
      .enable    (target_write[n]),
      .scan_en   (scan_en),
      .gated_clk (target_clk[n])
    );
  end

  // Clamp the written field
  assign hold_value    = (reg_wdata[15:0] < 16'(HOLD_FLOOR)) ? 16'(HOLD_FLOOR) : reg_wdata[15:0];
  assign window_value  = (reg_wdata[3:0] < 4'd4) ? 4'd4 : (reg_wdata[3:0] > 4'd10) ? 4'd10 : reg_wdata[3:0];
  assign latency_value = (reg_wdata[7:0] < 8'(LATENCY_MIN)) ? 8'(LATENCY_MIN) : reg_wdata[7:0];

  // Store the configuration
  always_ff @(posedge field_clk[F_THR_HIGH] or negedge rst_n) begin
    if (!rst_n) begin
      thr_high_q <= 16'h4000;
    end else begin
      thr_high_q <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge field_clk[F_THR_LOW] or negedge rst_n) begin
    if (!rst_n) begin
      thr_low_q <= 16'h1000;
    end else begin
      thr_low_q <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge field_clk[F_ATTACK_HOLD] or negedge rst_n) begin
    if (!rst_n) begin
      attack_hold_q <= 16'd256;
    end else begin
      attack_hold_q <= hold_value;
    end
  end

  always_ff @(posedge field_clk[F_RELEASE_HOLD] or negedge rst_n) begin
    if (!rst_n) begin
      release_hold_q <= 16'd1024;
    end else begin
      release_hold_q <= hold_value;
    end
  end

  always_ff @(posedge field_clk[F_WINDOW_LOG2] or negedge rst_n) begin
    if (!rst_n) begin
      window_log2_q <= 4'd6;
    end else begin
      window_log2_q <= window_value;
    end
  end

  always_ff @(posedge field_clk[F_ANALOG_LATENCY] or negedge rst_n) begin
    if (!rst_n) begin
      analog_latency_q <= 8'd255;
    end else begin
      analog_latency_q <= latency_value;
    end
  end

  always_ff @(posedge field_clk[F_LOOP_HOLD] or negedge rst_n) begin
    if (!rst_n) begin
      loop_hold_q <= 16'd64;
    end else begin
      loop_hold_q <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge field_clk[F_LOOP_SHIFT] or negedge rst_n) begin
    if (!rst_n) begin
      loop_shift_q <= 3'd3;
    end else begin
      loop_shift_q <= reg_wdata[2:0];
    end
  end

  for (genvar c = 0; c < NUM_CODES; c++) begin : g_comp
    logic [GAIN_W-1:0] word_q;

    always_ff @(posedge comp_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= COMP_RESET[c*GAIN_W +: GAIN_W];
      end else begin
        word_q <= reg_wdata[GAIN_W-1:0];
      end
    end

    assign comp_q[c] = word_q;
  end

  for (genvar n = 0; n < NUM_CARRIERS; n++) begin : g_target
    logic [7:0] target_word_q;

    always_ff @(posedge target_clk[n] or negedge rst_n) begin
      if (!rst_n) begin
        target_word_q <= 8'h80;
      end else begin
        target_word_q <= reg_wdata[7:0];
      end
    end

    assign target_q[n] = target_word_q;
  end

  // Select the read word
  always_comb begin
    read_word = '0;
    case (reg_addr)
      ADDR_ID:             read_word = CHAIN_ID;
      ADDR_THR_HIGH:       read_word[15:0] = thr_high_q;
      ADDR_THR_LOW:        read_word[15:0] = thr_low_q;
      ADDR_ATTACK_HOLD:    read_word[15:0] = attack_hold_q;
      ADDR_RELEASE_HOLD:   read_word[15:0] = release_hold_q;
      ADDR_WINDOW_LOG2:    read_word[3:0] = window_log2_q;
      ADDR_ANALOG_LATENCY: read_word[7:0] = analog_latency_q;
      ADDR_LOOP_HOLD:      read_word[15:0] = loop_hold_q;
      ADDR_LOOP_SHIFT:     read_word[2:0] = loop_shift_q;
      ADDR_STATUS:         read_word[20:0] = {filled, comp_ready, busy, queue_count, wanted, code_at_input, code_at_mult};
      ADDR_PEAK:           read_word[15:0] = peak;
      ADDR_POWER:          read_word[19:0] = {power_code, power};
      ADDR_DELAY:          read_word[DELAY_W-1:0] = delay;
      ADDR_HIST_PTR:       read_word[8:0] = hist_ptr;
      default: begin
        for (int c = 0; c < NUM_CODES; c++) begin
          if (reg_addr == ADDR_COMP + 16'(c)) begin
            read_word[GAIN_W-1:0] = comp_q[c];
          end
        end
        for (int n = 0; n < NUM_CARRIERS; n++) begin
          if (reg_addr == ADDR_TARGET + 16'(n)) begin
            read_word[7:0] = target_q[n];
          end
          if (reg_addr == ADDR_LOOP_ACC + 16'(n)) begin
            read_word[11:0] = loop_acc[n];
          end
        end
      end
    endcase
  end

  // Answer next cycle, or when the history word returns
  assign history_read = reg_req && !reg_write && reg_addr[15:9] == ADDR_HISTORY[15:9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= (reg_req && !history_read) || hist_rd_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (hist_rd_ack) begin
      reg_rdata_q <= RING_DATA_W'(hist_rd_data);
    end else if (reg_req) begin
      reg_rdata_q <= read_word;
    end
  end

  assign reg_ack        = reg_ack_q;
  assign reg_rdata      = reg_rdata_q;
  assign hist_rd_req    = history_read;
  assign hist_rd_addr   = reg_addr[8:0];
  assign thr_high       = thr_high_q;
  assign thr_low        = thr_low_q;
  assign attack_hold    = attack_hold_q;
  assign release_hold   = release_hold_q;
  assign window_log2    = window_log2_q;
  assign analog_latency = analog_latency_q;
  assign loop_hold      = loop_hold_q;
  assign loop_shift     = loop_shift_q;
  assign comp_table     = comp_q;
  assign loop_target    = target_q;

endmodule
