module agc_top (in,
    out);
 input in;
 output out;

 wire n_in;
 wire n0;
 wire n1;
 wire n2;
 wire n_out;

 sg13g2_buf_1 in_buf (.A(in),
    .X(n_in));
 agc_chain u_chain0 (.a(n_in),
    .y(n0));
 agc_chain u_chain1 (.a(n0),
    .y(n1));
 agc_chain u_chain2 (.a(n1),
    .y(n2));
 agc_chain u_chain3 (.a(n2),
    .y(n_out));
 sg13g2_buf_1 out_buf (.A(n_out),
    .X(out));
endmodule
