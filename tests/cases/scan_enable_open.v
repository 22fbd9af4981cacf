// Partition netlist with a flop out of shift

module agc_chain (sample_clk, sample_rst_n, ring_clk, ring_rst_n, scan_mode, scan_en, scan_in, scan_out);
  input sample_clk;
  input sample_rst_n;
  input ring_clk;
  input ring_rst_n;
  input scan_mode;
  input scan_en;
  input [5:0] scan_in;
  output [5:0] scan_out;
  wire low;
  wire gated_clk;
  wire [5:0] first_q;
  wire [5:0] second_q;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_slgcp_1 u_gate (.GATE(low), .CLK(sample_clk), .SCE(scan_en), .GCLK(gated_clk));

  // Chains 0, 3 and 4 on sample_clk
  sg13g2_sdfrbpq_1 u_chain0_a (.CLK(sample_clk), .D(low), .RESET_B(sample_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(first_q[0]));
  sg13g2_sdfrbpq_1 u_chain0_b (.CLK(sample_clk), .D(low), .RESET_B(sample_rst_n), .SCD(first_q[0]), .SCE(scan_en), .Q(second_q[0]));
  sg13g2_sdfrbpq_1 u_chain0_c (.CLK(sample_clk), .D(low), .RESET_B(sample_rst_n), .SCD(second_q[0]), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 u_chain3_a (.CLK(sample_clk), .D(low), .RESET_B(sample_rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(first_q[3]));
  sg13g2_sdfrbpq_1 u_chain3_b (.CLK(sample_clk), .D(low), .RESET_B(sample_rst_n), .SCD(first_q[3]), .SCE(scan_en), .Q(second_q[3]));
  sg13g2_sdfrbpq_1 u_chain3_c (.CLK(sample_clk), .D(low), .RESET_B(sample_rst_n), .SCD(second_q[3]), .SCE(scan_en), .Q(scan_out[3]));

  // The middle flop of chain 4 has its scan enable tied low, so it never shifts
  sg13g2_sdfrbpq_1 u_chain4_a (.CLK(sample_clk), .D(low), .RESET_B(sample_rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(first_q[4]));
  sg13g2_sdfrbpq_1 u_chain4_b (.CLK(sample_clk), .D(low), .RESET_B(sample_rst_n), .SCD(first_q[4]), .SCE(low), .Q(second_q[4]));
  sg13g2_sdfrbpq_1 u_chain4_c (.CLK(sample_clk), .D(low), .RESET_B(sample_rst_n), .SCD(second_q[4]), .SCE(scan_en), .Q(scan_out[4]));

  // Chain 1 behind a clock gate
  sg13g2_sdfrbpq_1 u_chain1_a (.CLK(gated_clk), .D(low), .RESET_B(sample_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(first_q[1]));
  sg13g2_sdfrbpq_1 u_chain1_b (.CLK(gated_clk), .D(low), .RESET_B(sample_rst_n), .SCD(first_q[1]), .SCE(scan_en), .Q(second_q[1]));
  sg13g2_sdfrbpq_1 u_chain1_c (.CLK(gated_clk), .D(low), .RESET_B(sample_rst_n), .SCD(second_q[1]), .SCE(scan_en), .Q(scan_out[1]));

  // Chains 2 and 5 on ring_clk
  sg13g2_sdfrbpq_1 u_chain2_a (.CLK(ring_clk), .D(low), .RESET_B(ring_rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(first_q[2]));
  sg13g2_sdfrbpq_1 u_chain2_b (.CLK(ring_clk), .D(low), .RESET_B(ring_rst_n), .SCD(first_q[2]), .SCE(scan_en), .Q(second_q[2]));
  sg13g2_sdfrbpq_1 u_chain2_c (.CLK(ring_clk), .D(low), .RESET_B(ring_rst_n), .SCD(second_q[2]), .SCE(scan_en), .Q(scan_out[2]));
  sg13g2_sdfrbpq_1 u_chain5_a (.CLK(ring_clk), .D(low), .RESET_B(ring_rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(first_q[5]));
  sg13g2_sdfrbpq_1 u_chain5_b (.CLK(ring_clk), .D(low), .RESET_B(ring_rst_n), .SCD(first_q[5]), .SCE(scan_en), .Q(second_q[5]));
  sg13g2_sdfrbpq_1 u_chain5_c (.CLK(ring_clk), .D(low), .RESET_B(ring_rst_n), .SCD(second_q[5]), .SCE(scan_en), .Q(scan_out[5]));
endmodule
