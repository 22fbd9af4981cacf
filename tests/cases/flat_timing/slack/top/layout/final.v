module agc_top (sample_clk,
    ring_clk,
    sample_rst_n,
    ring_rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out,
    dec0_valid,
    dec0_i,
    dec0_q,
    rpt0_valid,
    rpt0_carrier,
    rpt0_power,
    chz0_valid,
    rf_strobe,
    rf_atten,
    ring_in_frame,
    ring_in_data,
    ring_out_frame,
    ring_out_data);
 input sample_clk;
 input ring_clk;
 input sample_rst_n;
 input ring_rst_n;
 input scan_en;
 input scan_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;
 input dec0_valid;
 input [0:0] dec0_i;
 input [0:0] dec0_q;
 input rpt0_valid;
 input [0:0] rpt0_carrier;
 input [0:0] rpt0_power;
 output chz0_valid;
 output rf_strobe;
 output [0:0] rf_atten;
 input ring_in_frame;
 input [0:0] ring_in_data;
 output ring_out_frame;
 output [0:0] ring_out_data;

 wire sample_root;
 wire sample_chain0;
 wire sample_chain1;
 wire sample_chain2;
 wire sample_chain3;
 wire ring_root;
 wire sample_rst;
 wire ring_rst;
 wire dec_d;
 wire dec_q;
 wire rpt_d;
 wire rpt_q;
 wire ring_d;
 wire ring_q;
 wire chain_y0;
 wire chain_y1;
 wire chain_y2;
 wire chain_y3;
 wire chain_z0;
 wire chain_z1;
 wire chain_z2;
 wire chain_z3;

 sg13g2_buf_4 clkbuf_sample (.A(sample_clk),
    .X(sample_root));
 sg13g2_buf_2 clkbuf_chain0 (.A(sample_root),
    .X(sample_chain0));
 sg13g2_buf_2 clkbuf_chain1 (.A(sample_root),
    .X(sample_chain1));
 sg13g2_buf_2 clkbuf_chain2 (.A(sample_root),
    .X(sample_chain2));
 sg13g2_buf_2 clkbuf_chain3 (.A(sample_root),
    .X(sample_chain3));
 sg13g2_buf_4 clkbuf_ring (.A(ring_clk),
    .X(ring_root));
 sg13g2_or2_1 sample_rst_or (.A(sample_rst_n),
    .B(scan_mode),
    .X(sample_rst));
 sg13g2_or2_1 ring_rst_or (.A(ring_rst_n),
    .B(scan_mode),
    .X(ring_rst));
 sg13g2_and3_1 dec_and (.A(dec0_valid),
    .B(dec0_i[0]),
    .C(dec0_q[0]),
    .X(dec_d));
 sg13g2_sdfrbpq_1 dec_reg (.CLK(sample_root),
    .D(dec_d),
    .RESET_B(sample_rst),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(dec_q));
 sg13g2_and3_1 rpt_and (.A(rpt0_valid),
    .B(rpt0_carrier[0]),
    .C(rpt0_power[0]),
    .X(rpt_d));
 sg13g2_sdfrbpq_1 rpt_reg (.CLK(sample_root),
    .D(rpt_d),
    .RESET_B(sample_rst),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(rpt_q));
 sg13g2_and2_1 ring_and (.A(ring_in_frame),
    .B(ring_in_data[0]),
    .X(ring_d));
 sg13g2_sdfrbpq_1 ring_reg (.CLK(ring_root),
    .D(ring_d),
    .RESET_B(ring_rst),
    .SCD(scan_in[2]),
    .SCE(scan_en),
    .Q(ring_q));
 agc_chain u_chain0 (.sample_clk(sample_chain0),
    .ring_clk(ring_root),
    .sample_rst_n(sample_rst),
    .ring_rst_n(ring_rst),
    .scan_en(scan_en),
    .a(dec_q),
    .y(chain_y0),
    .r(ring_q),
    .z(chain_z0));
 agc_chain u_chain1 (.sample_clk(sample_chain1),
    .ring_clk(ring_root),
    .sample_rst_n(sample_rst),
    .ring_rst_n(ring_rst),
    .scan_en(scan_en),
    .a(chain_y0),
    .y(chain_y1),
    .r(chain_z0),
    .z(chain_z1));
 agc_chain u_chain2 (.sample_clk(sample_chain2),
    .ring_clk(ring_root),
    .sample_rst_n(sample_rst),
    .ring_rst_n(ring_rst),
    .scan_en(scan_en),
    .a(chain_y1),
    .y(chain_y2),
    .r(chain_z1),
    .z(chain_z2));
 agc_chain u_chain3 (.sample_clk(sample_chain3),
    .ring_clk(ring_root),
    .sample_rst_n(sample_rst),
    .ring_rst_n(ring_rst),
    .scan_en(scan_en),
    .a(chain_y2),
    .y(chain_y3),
    .r(chain_z2),
    .z(chain_z3));
 sg13g2_buf_1 chz_buf (.A(chain_y3),
    .X(chz0_valid));
 sg13g2_buf_1 scan_out0_buf (.A(chain_y3),
    .X(scan_out[0]));
 sg13g2_buf_1 rf_strobe_buf (.A(rpt_q),
    .X(rf_strobe));
 sg13g2_buf_1 rf_atten_buf (.A(rpt_q),
    .X(rf_atten[0]));
 sg13g2_buf_1 scan_out1_buf (.A(rpt_q),
    .X(scan_out[1]));
 sg13g2_buf_1 ring_frame_buf (.A(chain_z3),
    .X(ring_out_frame));
 sg13g2_buf_1 ring_data_buf (.A(chain_z3),
    .X(ring_out_data[0]));
 sg13g2_buf_1 scan_out2_buf (.A(chain_z3),
    .X(scan_out[2]));
endmodule
