// Gain multiplier

module agc_gain_mult
  import agc_chain_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [SAMPLE_W-1:0] in_i,
  input  logic [SAMPLE_W-1:0] in_q,
  input  logic                gain_load,
  input  logic [GAIN_W-1:0]   gain_value,
  output logic                out_valid,
  output logic [SAMPLE_W-1:0] out_i,
  output logic [SAMPLE_W-1:0] out_q,
  output logic [GAIN_W-1:0]   gain
);

  localparam int HALF_W    = GAIN_W / 2;
  localparam int PART_W    = SAMPLE_W + HALF_W + 1;
  localparam int PRODUCT_W = SAMPLE_W + GAIN_W;
  localparam int FRAC_W    = 14;
  localparam int ROUND_W   = PRODUCT_W - FRAC_W;

  localparam logic signed [PRODUCT_W-1:0] HALF_UP   = PRODUCT_W'(8192);
  localparam logic signed [PRODUCT_W-1:0] HALF_DOWN = PRODUCT_W'(8191);
  localparam logic signed [ROUND_W-1:0]   SAT_HIGH  = ROUND_W'(32767);
  localparam logic signed [ROUND_W-1:0]   SAT_LOW   = -ROUND_W'(32767);

  logic [GAIN_W-1:0]           gain_q;
  logic [GAIN_W-1:0]           gain_now;
  logic [2:0]                  valid_q;
  logic signed [PART_W-1:0]    part_hi_i_q;
  logic signed [PART_W-1:0]    part_lo_i_q;
  logic signed [PART_W-1:0]    part_hi_q_q;
  logic signed [PART_W-1:0]    part_lo_q_q;
  logic signed [PRODUCT_W-1:0] product_i_q;
  logic signed [PRODUCT_W-1:0] product_q_q;
  logic signed [PRODUCT_W-1:0] biased_i;
  logic signed [PRODUCT_W-1:0] biased_q;
  logic signed [ROUND_W-1:0]   round_i;
  logic signed [ROUND_W-1:0]   round_q;
  logic [SAMPLE_W-1:0]         out_i_q;
  logic [SAMPLE_W-1:0]         out_q_q;

  // Switch the gain on the sample that arrives with gain_load
  assign gain_now = gain_load ? gain_value : gain_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_q <= GAIN_W'(16384);
    end else begin
      gain_q <= gain_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 3'b000;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
    end
  end

  // Multiply by each half of the gain. The 16x18 product is spread over two
  // stages because it does not fit one cycle at the slow corner.
  always_ff @(posedge clk) begin
    part_hi_i_q <= $signed(in_i) * $signed({1'b0, gain_now[GAIN_W-1:HALF_W]});
    part_lo_i_q <= $signed(in_i) * $signed({1'b0, gain_now[HALF_W-1:0]});
    part_hi_q_q <= $signed(in_q) * $signed({1'b0, gain_now[GAIN_W-1:HALF_W]});
    part_lo_q_q <= $signed(in_q) * $signed({1'b0, gain_now[HALF_W-1:0]});
  end

  // Add the partial products
  always_ff @(posedge clk) begin
    product_i_q <= (PRODUCT_W'(part_hi_i_q) <<< HALF_W) + PRODUCT_W'(part_lo_i_q);
    product_q_q <= (PRODUCT_W'(part_hi_q_q) <<< HALF_W) + PRODUCT_W'(part_lo_q_q);
  end

  // Round to nearest with ties away from zero
  assign biased_i = product_i_q + (product_i_q[PRODUCT_W-1] ? HALF_DOWN : HALF_UP);
  assign biased_q = product_q_q + (product_q_q[PRODUCT_W-1] ? HALF_DOWN : HALF_UP);
  assign round_i  = ROUND_W'(biased_i >>> FRAC_W);
  assign round_q  = ROUND_W'(biased_q >>> FRAC_W);

  // Saturate symmetrically into the output register
  always_ff @(posedge clk) begin
    if (round_i > SAT_HIGH) begin
      out_i_q <= SAMPLE_W'(SAT_HIGH);
    end else if (round_i < SAT_LOW) begin
      out_i_q <= SAMPLE_W'(SAT_LOW);
    end else begin
      out_i_q <= SAMPLE_W'(round_i);
    end
    if (round_q > SAT_HIGH) begin
      out_q_q <= SAMPLE_W'(SAT_HIGH);
    end else if (round_q < SAT_LOW) begin
      out_q_q <= SAMPLE_W'(SAT_LOW);
    end else begin
      out_q_q <= SAMPLE_W'(round_q);
    end
  end

  assign out_valid = valid_q[2];
  assign out_i     = out_i_q;
  assign out_q     = out_q_q;
  assign gain      = gain_q;

endmodule
