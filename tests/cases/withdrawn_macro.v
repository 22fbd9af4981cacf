// Netlist with the withdrawn delay macro

module withdrawn_delay (
  input  wire        clk,
  input  wire [9:0]  addr,
  output wire [31:0] data
);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_bank (
    .A_CLK  (clk),
    .A_ADDR (addr),
    .A_DOUT (data)
  );

endmodule
