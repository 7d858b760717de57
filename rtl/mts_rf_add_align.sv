// RF24 add, alignment half
module mts_rf_add_align (
  input  logic [23:0]       a,
  input  logic [23:0]       b,
  output logic              sign,
  output logic signed [9:0] exponent,
  output logic [20:0]       magnitude
);

  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [15:0] a_significand;
  logic [15:0] b_significand;
  logic        a_larger;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  distance;
  logic [7:0]  big_exponent;
  logic [15:0] big_significand;
  logic [15:0] small_significand;
  logic [19:0] small_aligned;
  logic [19:0] small_kept;
  logic        sticky;
  logic        subtract;
  logic [20:0] big_wide;
  logic [20:0] small_wide;
  logic [19:0] sum;
  logic [20:0] difference_exact;
  logic [20:0] difference_borrow;
  logic [20:0] difference;

  // Unpack
  assign a_exponent = a[22:15];
  assign b_exponent = b[22:15];
  assign a_significand = (a_exponent != 8'd0) ? {1'b1, a[14:0]} : 16'd0;
  assign b_significand = (b_exponent != 8'd0) ? {1'b1, b[14:0]} : 16'd0;

  // Order by magnitude
  assign a_larger = a[22:0] >= b[22:0];
  assign a_minus_b = a_exponent - b_exponent;
  assign b_minus_a = b_exponent - a_exponent;
  assign distance = a_larger ? a_minus_b : b_minus_a;
  assign big_exponent = a_larger ? a_exponent : b_exponent;
  assign big_significand = a_larger ? a_significand : b_significand;
  assign small_significand = a_larger ? b_significand : a_significand;
  assign sign = a_larger ? a[23] : b[23];

  // Align the smaller operand with three guard bits and a sticky bit
  mts_shift_sticky #(
    .WIDTH    (20),
    .AMOUNT_W (8)
  ) u_align (
    .value   ({small_significand, 4'd0}),
    .amount  (distance),
    .shifted (small_aligned)
  );

  assign sticky = small_aligned[0];
  assign small_kept = {small_aligned[19:1], 1'b0};

  // Add or subtract the magnitudes
  // Both differences are formed and the sticky bit picks one late, so the sticky does not ripple through the carry chain.
  assign subtract = a[23] ^ b[23];
  assign big_wide = {1'b0, big_significand, 4'd0};
  assign small_wide = {1'b0, small_kept};
  assign sum = big_wide[20:1] + small_wide[20:1];
  assign difference_exact = big_wide - small_wide;
  assign difference_borrow = big_wide - small_wide - 21'd1;
  assign difference = sticky ? difference_borrow : difference_exact;
  assign magnitude = subtract ? difference : {sum, sticky};

  // Exponent of bit 20
  assign exponent = 10'(big_exponent) + 10'sd1;

endmodule
