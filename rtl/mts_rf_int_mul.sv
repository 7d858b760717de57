// Integer times scaled RF24, exact product
module mts_rf_int_mul (
  input  logic [7:0]        count_base,
  input  logic              count_increment,
  input  logic [23:0]       factor,
  input  logic [7:0]        scale,
  output logic              sign,
  output logic              zero,
  output logic signed [9:0] exponent,
  output logic [23:0]       magnitude
);

  logic [7:0]        factor_exponent;
  logic [15:0]       significand;
  logic signed [9:0] scaled_exponent;

  // Scale the factor exponent
  // A scaled exponent above 255 is kept as it is, because any nonzero count then takes the product past MAX and the rounding saturates it.
  assign factor_exponent = factor[22:15];
  assign scaled_exponent = 10'(factor_exponent) + 10'(scale) - 10'sd127;

  // Multiply the significand by the count
  // The increment enters the product as one more partial product, so no adder sits in front of the multiplier.
  assign significand = {1'b1, factor[14:0]};
  assign magnitude = 24'(count_base) * 24'(significand) + (count_increment ? 24'(significand) : 24'd0);

  // Place bit 23 at the scaled exponent plus 8
  assign exponent = scaled_exponent + 10'sd8;
  assign sign = factor[23];
  assign zero = (factor_exponent == 8'd0) | (scaled_exponent < 10'sd1) | ((count_base == 8'd0) & ~count_increment);

endmodule
