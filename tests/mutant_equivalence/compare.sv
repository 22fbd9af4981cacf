// Window power limit compare, as built and with one input bit stuck at 1

module compare_built (
  input  logic [40:0] sum_shifted,
  output logic        limited
);
  assign limited = sum_shifted > 41'(16'hffff);
endmodule

module compare_stuck #(
  parameter int BIT = 3
) (
  input  logic [40:0] sum_shifted,
  output logic        limited
);
  assign limited = (sum_shifted | (41'd1 << BIT)) > 41'(16'hffff);
endmodule
