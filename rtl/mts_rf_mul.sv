// RF24 multiply, exact product
module mts_rf_mul (
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic        sign,
  output logic        zero,
  output logic [31:0] product
);

  // Multiply the significands
  assign product = 32'({1'b1, a[14:0]}) * 32'({1'b1, b[14:0]});

  // Sign and zero
  assign sign = a[23] ^ b[23];
  assign zero = (a[22:15] == 8'd0) | (b[22:15] == 8'd0);

endmodule
