// Antenna-referred RSSI

module agc_rssi
  import agc_chain_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [NUM_CHAINS*STATUS_W-1:0] status_slots,
  input  logic [(1<<CODE_W)*16-1:0]      atten_power,
  input  logic [3:0]                     rssi_log2,
  input  logic                           restart,
  output logic [NUM_CHAINS*22-1:0]       rssi
);

  localparam int ATTEN_W   = 16;
  localparam int DIGIT_W   = 4;
  localparam int DIGITS    = ATTEN_W / DIGIT_W;
  localparam int PARTIAL_W = POWER_W + DIGIT_W;
  localparam int PAIR_W    = PARTIAL_W + DIGIT_W;
  localparam int PRODUCT_W = POWER_W + ATTEN_W;
  localparam int SCALE     = 10;
  localparam int RSSI_W    = PRODUCT_W - SCALE;
  localparam int COUNT_W   = 8;
  localparam int ACC_W     = RSSI_W + COUNT_W;

  logic [ATTEN_W-1:0] atten_table [1<<CODE_W];
  logic [COUNT_W-1:0] period_last;

  // Unpack the attenuation table
  for (genvar c = 0; c < (1 << CODE_W); c++) begin : gen_table
    assign atten_table[c] = atten_power[c*ATTEN_W +: ATTEN_W];
  end

  // Find the last window of a period
  always_comb begin
    period_last = '0;
    for (int bit_index = 0; bit_index < COUNT_W; bit_index++) begin
      period_last[bit_index] = 32'(rssi_log2) > bit_index;
    end
  end

  for (genvar n = 0; n < NUM_CHAINS; n++) begin : gen_chain

    status_slot_t           slot;
    logic                   lookup_valid_q;
    logic [POWER_W-1:0]     power_q;
    logic [ATTEN_W-1:0]     atten_q;
    logic                   partial_valid_q;
    logic [PARTIAL_W-1:0]   partial_q [DIGITS];
    logic                   pair_valid_q;
    logic [PAIR_W-1:0]      pair_low_q;
    logic [PAIR_W-1:0]      pair_high_q;
    logic [PRODUCT_W-1:0]   product;
    logic                   scaled_valid_q;
    logic [RSSI_W-1:0]      scaled_q;
    logic [ACC_W-1:0]       acc_q;
    logic [ACC_W-1:0]       mean;
    logic                   first_q;
    logic                   done_q;
    logic [COUNT_W-1:0]     count_q;
    logic [3:0]             shift_q;
    logic [RSSI_W-1:0]      rssi_q;

    assign slot = status_slots[n*STATUS_W +: STATUS_W];

    // Look up the attenuation of the window code
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup_valid_q <= 1'b0;
        power_q        <= '0;
        atten_q        <= '0;
      end else begin
        lookup_valid_q <= slot.power_valid;
        power_q        <= slot.power;
        atten_q        <= atten_table[slot.power_code];
      end
    end

    // Multiply by each 4-bit digit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_valid_q <= 1'b0;
        for (int d = 0; d < DIGITS; d++) begin
          partial_q[d] <= '0;
        end
      end else begin
        partial_valid_q <= lookup_valid_q;
        for (int d = 0; d < DIGITS; d++) begin
          partial_q[d] <= power_q * atten_q[d*DIGIT_W +: DIGIT_W];
        end
      end
    end

    // Add digit pairs
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_valid_q <= 1'b0;
        pair_low_q   <= '0;
        pair_high_q  <= '0;
      end else begin
        pair_valid_q <= partial_valid_q;
        pair_low_q   <= PAIR_W'(partial_q[0]) + {partial_q[1], {DIGIT_W{1'b0}}};
        pair_high_q  <= PAIR_W'(partial_q[2]) + {partial_q[3], {DIGIT_W{1'b0}}};
      end
    end

    // Join the pairs and drop the fraction
    assign product = PRODUCT_W'(pair_low_q) + {pair_high_q, {(2*DIGIT_W){1'b0}}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scaled_valid_q <= 1'b0;
        scaled_q       <= '0;
      end else begin
        scaled_valid_q <= pair_valid_q;
        scaled_q       <= product[PRODUCT_W-1:SCALE];
      end
    end

    // Accumulate over the period
    // The first window of a period replaces the sum, so acc_q still holds the
    // finished sum in the cycle after done_q is set. The shift is kept with
    // it, because a RSSI_LOG2 write in that cycle must not scale the stored
    // mean.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_q   <= '0;
        first_q <= 1'b1;
        done_q  <= 1'b0;
        count_q <= '0;
        shift_q <= '0;
      end else if (restart) begin
        first_q <= 1'b1;
        done_q  <= 1'b0;
        count_q <= '0;
      end else begin
        done_q <= 1'b0;
        if (scaled_valid_q) begin
          acc_q   <= (first_q ? '0 : acc_q) + ACC_W'(scaled_q);
          first_q <= count_q == period_last;
          done_q  <= count_q == period_last;
          count_q <= (count_q == period_last) ? '0 : count_q + 1'b1;
          shift_q <= rssi_log2;
        end
      end
    end

    // Store the mean
    assign mean = acc_q >> shift_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rssi_q <= '0;
      end else if (done_q) begin
        rssi_q <= mean[RSSI_W-1:0];
      end
    end

    assign rssi[n*RSSI_W +: RSSI_W] = rssi_q;

  end

endmodule
