// Partition netlist with an unreset valid flop

module agc_chain (dec_valid, dec_i, dec_q, chz_valid, chz_i, chz_q, chz_gain_valid, chz_gain_carrier,
  chz_gain, rpt_valid, rpt_carrier, rpt_power, east_status_in, west_status_out, west_step_in,
  east_step_out, ring_in_frame, ring_in_data, ring_out_frame, ring_out_data, ring_ret_in_frame,
  ring_ret_in_data, ring_ret_out_frame, ring_ret_out_data, sample_clk, sample_rst_n, ring_clk,
  ring_rst_n, scan_mode, scan_en, scan_in, scan_out);
  input dec_valid;
  input [15:0] dec_i;
  input [15:0] dec_q;
  output chz_valid;
  output [15:0] chz_i;
  output [15:0] chz_q;
  output chz_gain_valid;
  output [2:0] chz_gain_carrier;
  output [15:0] chz_gain;
  input rpt_valid;
  input [2:0] rpt_carrier;
  input [15:0] rpt_power;
  input [77:0] east_status_in;
  output [103:0] west_status_out;
  input [67:0] west_step_in;
  output [50:0] east_step_out;
  input ring_in_frame;
  input [7:0] ring_in_data;
  output ring_out_frame;
  output [7:0] ring_out_data;
  input ring_ret_in_frame;
  input [7:0] ring_ret_in_data;
  output ring_ret_out_frame;
  output [7:0] ring_ret_out_data;
  input sample_clk;
  input sample_rst_n;
  input ring_clk;
  input ring_rst_n;
  input scan_mode;
  input scan_en;
  input [5:0] scan_in;
  output [5:0] scan_out;
  wire low;
  wire high;
  wire toggle_d;
  wire toggle_q;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_tiehi u_high (.L_HI(high));

  // The flop's reset is tied off, so its toggle never leaves X
  sg13g2_inv_1 u_toggle_inv (.A(toggle_q), .Y(toggle_d));
  sg13g2_dfrbpq_1 u_toggle (.CLK(sample_clk), .D(toggle_d), .RESET_B(high), .Q(toggle_q));

  assign chz_valid = toggle_q;
  assign chz_i = {16{low}};
  assign chz_q = {16{low}};
  assign chz_gain_valid = low;
  assign chz_gain_carrier = {3{low}};
  assign chz_gain = {16{low}};
  assign west_status_out = {104{low}};
  assign east_step_out = {51{low}};
  assign ring_out_frame = low;
  assign ring_out_data = {8{low}};
  assign ring_ret_out_frame = low;
  assign ring_ret_out_data = {8{low}};
  assign scan_out = {6{low}};
endmodule
