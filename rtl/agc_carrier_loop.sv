// Carrier gain loop

module agc_carrier_loop
  import agc_chain_pkg::*;
#(
  parameter int CARRIER = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               rpt_valid,
  input  logic [2:0]         rpt_carrier,
  input  logic [POWER_W-1:0] rpt_power,
  input  logic               hold_start,
  input  logic [15:0]        hold_cycles,
  input  logic [7:0]         target,
  input  logic [2:0]         shift,
  output logic               out_valid,
  output logic [LOOP_W-1:0]  out_gain,
  output logic [11:0]        acc
);

  localparam int ACC_W = 12;

  localparam logic signed [13:0] ACC_MAX = 14'sd2047;
  localparam logic signed [13:0] ACC_MIN = -14'sd2048;

  logic                    report_here;
  logic                    accept;
  logic                    clock_enable;
  logic                    loop_clk;
  logic [15:0]             hold_q;
  logic [3:0]              lead;
  logic [POWER_W-1:0]      normalized;
  logic [7:0]              level;
  logic [7:0]              level_q;
  logic                    level_valid_q;
  logic signed [8:0]       error;
  logic signed [12:0]      step;
  logic signed [13:0]      sum;
  logic signed [ACC_W-1:0] acc_q;
  logic                    acc_valid_q;
  logic [8:0]              mantissa;
  logic [3:0]              down;
  logic [LOOP_W-1:0]       gain;

  assign report_here = rpt_valid && rpt_carrier == 3'(CARRIER);
  assign accept      = report_here && hold_q == 16'd0;

  // Run the loop on a gated clock. The enable covers every register whose
  // next value differs from its present one, so gating never changes what
  // the loop does.
  assign clock_enable = report_here || level_valid_q || acc_valid_q || hold_q != 16'd0 || hold_start;

  agc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  // Count the hold down to zero
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 16'd0;
    end else if (hold_start) begin
      hold_q <= hold_cycles;
    end else if (hold_q != 16'd0) begin
      hold_q <= hold_q - 16'd1;
    end
  end

  // Find the leading one of the power
  always_comb begin
    lead = 4'd0;
    for (int b = 1; b < POWER_W; b++) begin
      if (rpt_power[b]) begin
        lead = 4'(b);
      end
    end
  end

  // Take the four bits below it as the fraction, in Q4.4
  assign normalized = rpt_power << (4'd15 - lead);
  assign level      = (rpt_power == '0) ? 8'd0 : {lead, normalized[14:11]};

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid_q <= 1'b0;
    end else begin
      level_valid_q <= accept;
    end
  end

  always_ff @(posedge loop_clk) begin
    level_q <= level;
  end

  // Filter the error into the accumulator, Q4.8
  assign error = $signed({1'b0, target}) - $signed({1'b0, level_q});
  assign step  = (13'(error) <<< 4) >>> shift;
  assign sum   = 14'(acc_q) + 14'(step);

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q       <= '0;
      acc_valid_q <= 1'b0;
    end else begin
      acc_valid_q <= level_valid_q;
      if (level_valid_q) begin
        if (sum > ACC_MAX) begin
          acc_q <= ACC_W'(ACC_MAX);
        end else if (sum < ACC_MIN) begin
          acc_q <= ACC_W'(ACC_MIN);
        end else begin
          acc_q <= ACC_W'(sum);
        end
      end
    end
  end

  // Convert to a linear gain word, Q8.8
  assign mantissa = {1'b1, acc_q[7:0]};
  assign down     = 4'(~acc_q[11:8]) + 4'd1;
  assign gain     = acc_q[11] ? (LOOP_W'(mantissa) >> down) : (LOOP_W'(mantissa) << acc_q[11:8]);

  // Drive zero between reports so that the chain can OR the loops
  assign out_valid = acc_valid_q;
  assign out_gain  = acc_valid_q ? gain : '0;
  assign acc       = acc_q;

endmodule
