// Event log SRAM

module agc_sram_1p_512x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [8:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic write;
  logic read;

  // Read only in cycles without a write, so rd_data holds across writes
  assign write = en & wr_en;
  assign read  = en & ~wr_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
