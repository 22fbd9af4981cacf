module agc_chain (a,
    y);
 input a;
 output y;

 wire n;

 sg13g2_buf_1 u_buf (.A(a),
    .X(n));
 sg13g2_buf_1 clkload0 (.A(n));
 sg13g2_buf_1 output1 (.A(n),
    .X(y));
endmodule
