// RF24 normalize and round
module mts_rf_round #(
  parameter int WIDTH = 24
) (
  input  logic              sign,
  input  logic              round_up,
  input  logic              zero,
  input  logic signed [9:0] exponent,
  input  logic [WIDTH-1:0]  magnitude,
  output logic [23:0]       result
);

  localparam int COUNT_W = $clog2(WIDTH);

  logic [COUNT_W-1:0] leading;
  logic [WIDTH-1:0]   normal;
  logic [15:0]        significand;
  logic               inexact;
  logic               away;
  logic [16:0]        rounded;
  logic               carry;
  logic signed [9:0]  exponent_exact;
  logic signed [9:0]  exponent_final;
  logic               empty;
  logic               tiny;
  logic               huge;

  // Count leading zeros
  always_comb begin
    leading = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (magnitude[i]) begin
        leading = COUNT_W'(WIDTH - 1 - i);
      end
    end
  end

  // Normalize
  assign normal = magnitude << leading;
  assign significand = normal[WIDTH-1 -: 16];
  assign inexact = |normal[WIDTH-17:0];

  // Round away from zero when the direction and sign agree
  assign away = round_up ^ sign;
  assign rounded = {1'b0, significand} + {16'd0, away & inexact};
  assign carry = rounded[16];

  // Exponent before and after rounding
  assign exponent_exact = exponent - 10'(leading);
  assign exponent_final = exponent_exact + 10'(carry);

  // Range checks
  // The flush test uses the exponent before rounding, because the exact result decides it.
  assign empty = zero | ~normal[WIDTH-1];
  assign tiny = exponent_exact < 10'sd1;
  assign huge = exponent_final > 10'sd255;

  // Pack
  // A carry out of rounding leaves the fraction bits clear.
  always_comb begin
    if (empty | tiny) begin
      result = 24'd0;
    end else if (huge) begin
      result = {sign, 23'h7FFFFF};
    end else begin
      result = {sign, exponent_final[7:0], rounded[14:0]};
    end
  end

endmodule
