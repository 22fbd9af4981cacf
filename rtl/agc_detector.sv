// Level detector and window power

module agc_detector
  import agc_chain_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [SAMPLE_W-1:0] in_i,
  input  logic [SAMPLE_W-1:0] in_q,
  input  logic [15:0]         thr_high,
  input  logic [15:0]         thr_low,
  input  logic [3:0]          window_log2,
  input  logic                window_restart,
  input  logic [CODE_W-1:0]   code_at_input,
  output logic                attack,
  output logic [3:0]          attack_size,
  output logic                loud,
  output logic                power_valid,
  output logic [POWER_W-1:0]  power,
  output logic [CODE_W-1:0]   power_code,
  output logic [15:0]         peak,
  output logic [8:0]          hist_ptr,
  input  logic                hist_rd_req,
  input  logic [8:0]          hist_rd_addr,
  output logic                hist_rd_ack,
  output logic [15:0]         hist_rd_data
);

  localparam int ABS_W    = SAMPLE_W - 1;
  localparam int SPLIT_W  = 8;
  localparam int SQUARE_W = 2 * ABS_W + 1;
  localparam int COUNT_W  = 11;
  localparam int SUM_W    = SQUARE_W + COUNT_W - 1;

  localparam logic [SAMPLE_W-1:0] MOST_NEGATIVE = {1'b1, {(SAMPLE_W-1){1'b0}}};

  logic [ABS_W-1:0]           abs_i;
  logic [ABS_W-1:0]           abs_q;
  logic [ABS_W-1:0]           large_q;
  logic [ABS_W-1:0]           small_q;
  logic [2:0]                 valid_q;
  logic [2:0]                 restart_q;
  logic [15:0]                mag;
  logic [15:0]                mag2_q;
  logic [15:0]                mag3_q;
  logic [17:0]                mag_wide;
  logic                       attack_q;
  logic [3:0]                 attack_size_q;
  logic                       loud_q;
  logic [2*ABS_W-SPLIT_W-1:0] large_hi_q;
  logic [ABS_W+SPLIT_W-1:0]   large_lo_q;
  logic [2*ABS_W-SPLIT_W-1:0] small_hi_q;
  logic [ABS_W+SPLIT_W-1:0]   small_lo_q;
  logic [SQUARE_W-1:0]        square_q;
  logic                       window_empty_q;
  logic                       window_full;
  logic                       overfull;
  logic [COUNT_W-1:0]         count_q;
  logic [COUNT_W-1:0]         count_next;
  logic [COUNT_W-1:0]         count_after;
  logic [SUM_W-1:0]           sum_q;
  logic [15:0]                window_peak_q;
  logic [CODE_W-1:0]          window_code_q;
  logic                       window_done_q;
  logic [3:0]                 window_log2_q;
  logic [SUM_W-1:0]           sum_shifted;
  logic                       power_valid_q;
  logic [POWER_W-1:0]         power_q;
  logic [CODE_W-1:0]          power_code_q;
  logic [15:0]                peak_q;
  logic [8:0]                 hist_ptr_q;
  logic                       rd_en_q;
  logic [8:0]                 rd_addr_q;
  logic [15:0]                history_dout;
  logic [15:0]                history_q;
  logic [1:0]                 rd_pending_q;
  logic [1:0]                 forward_q;
  logic [15:0]                forward_data1_q;
  logic [15:0]                forward_data2_q;
  logic                       hist_rd_ack_q;
  logic [15:0]                hist_rd_data_q;

  // Take clipped absolute values, so |-32768| gives 32767
  assign abs_i = (in_i == MOST_NEGATIVE) ? '1 : in_i[SAMPLE_W-1] ? ABS_W'(-in_i) : in_i[ABS_W-1:0];
  assign abs_q = (in_q == MOST_NEGATIVE) ? '1 : in_q[SAMPLE_W-1] ? ABS_W'(-in_q) : in_q[ABS_W-1:0];

  // Sort the components
  always_ff @(posedge clk) begin
    large_q <= (abs_i > abs_q) ? abs_i : abs_q;
    small_q <= (abs_i > abs_q) ? abs_q : abs_i;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= 3'b000;
      restart_q <= 3'b000;
    end else begin
      valid_q   <= {valid_q[1:0], in_valid};
      restart_q <= {restart_q[1:0], window_restart};
    end
  end

  // Estimate the magnitude and compare with the thresholds
  assign mag      = 16'(large_q) + 16'(small_q >> 2) + 16'(small_q >> 3);
  assign mag_wide = {2'b00, mag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attack_q      <= 1'b0;
      attack_size_q <= 4'd0;
      loud_q        <= 1'b0;
    end else begin
      attack_q <= valid_q[0] && mag > thr_high;
      if (!valid_q[0] || mag <= thr_high) begin
        attack_size_q <= 4'd0;
      end else if (mag_wide >= {thr_high, 2'b00}) begin
        attack_size_q <= 4'd12;
      end else if (mag_wide >= {1'b0, thr_high, 1'b0}) begin
        attack_size_q <= 4'd6;
      end else begin
        attack_size_q <= 4'd1;
      end
      loud_q <= valid_q[0] && mag >= thr_low;
    end
  end

  // Form partial squares, splitting each value at bit 8
  always_ff @(posedge clk) begin
    mag2_q     <= mag;
    large_hi_q <= large_q * large_q[ABS_W-1:SPLIT_W];
    large_lo_q <= large_q * large_q[SPLIT_W-1:0];
    small_hi_q <= small_q * small_q[ABS_W-1:SPLIT_W];
    small_lo_q <= small_q * small_q[SPLIT_W-1:0];
  end

  // Sum the squares (I^2 + Q^2)
  always_ff @(posedge clk) begin
    mag3_q   <= mag2_q;
    square_q <= (SQUARE_W'(large_hi_q) << SPLIT_W) + SQUARE_W'(large_lo_q)
              + (SQUARE_W'(small_hi_q) << SPLIT_W) + SQUARE_W'(small_lo_q);
  end

  // Accumulate the window. A restart drops the partial window, and the
  // sample that carries it opens the next one. The code is taken when the
  // first sample of a window gets here, three cycles after the input, so it
  // may change with the restart or up to three cycles later.
  // A WINDOW_LOG2 write that leaves the window holding the new size or more
  // drops it together with the sample here, so that every window holds
  // exactly 2^WINDOW_LOG2 samples.
  assign count_next  = window_empty_q ? COUNT_W'(1) : count_q + COUNT_W'(1);
  assign overfull    = !window_empty_q && 32'(count_q) >= (32'd1 << window_log2);
  assign window_full = !overfull && 32'(count_next) >= (32'd1 << window_log2);

  assign count_after = overfull ? '0 : valid_q[2] ? (window_full ? '0 : count_next) : (restart_q[2] ? '0 : count_q);

  // Decide a cycle ahead whether the next sample opens a window, to keep
  // this select out of the accumulator's carry path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q        <= '0;
      window_empty_q <= 1'b1;
      window_done_q  <= 1'b0;
      window_log2_q  <= '0;
    end else begin
      count_q        <= count_after;
      window_empty_q <= restart_q[1] || count_after == '0;
      window_done_q  <= valid_q[2] && window_full;
      if (valid_q[2] && window_full) begin
        window_log2_q <= window_log2;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q         <= '0;
      window_peak_q <= '0;
      window_code_q <= '0;
    end else if (valid_q[2]) begin
      sum_q <= (window_empty_q ? '0 : sum_q) + SUM_W'(square_q);
      if (window_empty_q || mag3_q > window_peak_q) begin
        window_peak_q <= mag3_q;
      end
      if (window_empty_q) begin
        window_code_q <= code_at_input;
      end
    end
  end

  // Scale and limit the window power
  assign sum_shifted = sum_q >> (6'(window_log2_q) + 6'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid_q <= 1'b0;
      power_q       <= '0;
      power_code_q  <= '0;
      peak_q        <= '0;
    end else begin
      power_valid_q <= window_done_q;
      if (window_done_q) begin
        power_q      <= (sum_shifted > SUM_W'(16'hffff)) ? 16'hffff : sum_shifted[15:0];
        power_code_q <= window_code_q;
        peak_q       <= window_peak_q;
      end
    end
  end

  // Write each window to the history and advance the pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_ptr_q <= '0;
    end else if (power_valid_q) begin
      hist_ptr_q <= hist_ptr_q + 9'd1;
    end
  end

  // Register the read request at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
    end else begin
      rd_en_q <= hist_rd_req;
    end
  end

  always_ff @(posedge clk) begin
    if (hist_rd_req) begin
      rd_addr_q <= hist_rd_addr;
    end
  end

  agc_sram_2p_512x16 u_history (
    .clk     (clk),
    .wr_en   (power_valid_q),
    .wr_addr (hist_ptr_q),
    .wr_data (power_q),
    .rd_en   (rd_en_q),
    .rd_addr (rd_addr_q),
    .rd_data (history_dout)
  );

  // Capture the read data at the macro pins
  always_ff @(posedge clk) begin
    history_q <= history_dout;
  end

  // Forward a write that meets the read, since the macro gives no defined
  // data for a read of the address being written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pending_q <= 2'b00;
      forward_q    <= 2'b00;
    end else begin
      rd_pending_q <= {rd_pending_q[0], rd_en_q};
      forward_q    <= {forward_q[0], rd_en_q && power_valid_q && rd_addr_q == hist_ptr_q};
    end
  end

  always_ff @(posedge clk) begin
    forward_data1_q <= power_q;
    forward_data2_q <= forward_data1_q;
  end

  // Select the read data a cycle after capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_rd_ack_q <= 1'b0;
    end else begin
      hist_rd_ack_q <= rd_pending_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pending_q[1]) begin
      hist_rd_data_q <= forward_q[1] ? forward_data2_q : history_q;
    end
  end

  assign attack       = attack_q;
  assign attack_size  = attack_size_q;
  assign loud         = loud_q;
  assign power_valid  = power_valid_q;
  assign power        = power_q;
  assign power_code   = power_code_q;
  assign peak         = peak_q;
  assign hist_ptr     = hist_ptr_q;
  assign hist_rd_ack  = hist_rd_ack_q;
  assign hist_rd_data = hist_rd_data_q;

endmodule
