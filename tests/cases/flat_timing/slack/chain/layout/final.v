module agc_chain (sample_clk,
    ring_clk,
    sample_rst_n,
    ring_rst_n,
    scan_en,
    a,
    y,
    r,
    z);
 input sample_clk;
 input ring_clk;
 input sample_rst_n;
 input ring_rst_n;
 input scan_en;
 input a;
 output y;
 input r;
 output z;

 wire sample_leaf;
 wire ring_leaf;
 wire a_buf;
 wire sample_q;
 wire ring_q;

 sg13g2_buf_2 clkbuf_sample (.A(sample_clk),
    .X(sample_leaf));
 sg13g2_buf_2 clkbuf_ring (.A(ring_clk),
    .X(ring_leaf));
 sg13g2_buf_1 input_a (.A(a),
    .X(a_buf));
 sg13g2_sdfrbpq_1 sample_reg (.CLK(sample_leaf),
    .D(a_buf),
    .RESET_B(sample_rst_n),
    .SCD(a),
    .SCE(scan_en),
    .Q(sample_q));
 sg13g2_sdfrbpq_1 ring_reg (.CLK(ring_leaf),
    .D(r),
    .RESET_B(ring_rst_n),
    .SCD(r),
    .SCE(scan_en),
    .Q(ring_q));
 sg13g2_buf_1 output_y (.A(sample_q),
    .X(y));
 sg13g2_buf_1 output_z (.A(ring_q),
    .X(z));
endmodule
