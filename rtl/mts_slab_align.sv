// Slab sum, frame and addend alignment
module mts_slab_align (
  input  logic [7:0]        product_exponent_a,
  input  logic [7:0]        product_exponent_b,
  input  logic              product_zero,
  input  logic [23:0]       addend,
  output logic              product_high,
  output logic              product_top,
  output logic              product_low,
  output logic              product_bottom,
  output logic [4:0]        product_distance,
  output logic [22:0]       addend_aligned,
  output logic              addend_negative,
  output logic signed [9:0] exponent
);

  logic signed [9:0] product_exponent;
  logic              product_shift;
  logic [7:0]        addend_exponent;
  logic [15:0]       addend_significand;
  logic signed [9:0] frame_exponent;
  logic signed [9:0] lead_normal;
  logic signed [9:0] lead_high;
  logic signed [9:0] lead;
  logic signed [9:0] trail_normal;
  logic signed [9:0] trail_high;
  logic signed [9:0] trail;
  logic [22:0]       addend_base;
  logic [22:0]       addend_shifted;

  // Product exponent and its range
  // A product exponent above 255 saturates, so the frame stops at 255.
  assign product_exponent = 10'(product_exponent_a) + 10'(product_exponent_b) - 10'sd127;
  assign product_high = product_exponent > 10'sd255;
  assign product_top = product_exponent == 10'sd255;
  assign product_low = product_exponent < 10'sd0;
  assign product_bottom = product_exponent == 10'sd0;
  assign frame_exponent = product_high ? 10'sd255 : product_exponent;

  // Unpack the addend
  assign addend_exponent = addend[22:15];
  assign addend_significand = (addend_exponent != 8'd0) ? {1'b1, addend[14:0]} : 16'd0;
  assign addend_negative = addend[23];

  // Distance from the addend to the product frame, both ways
  // The product rounds to at most two binades above its exponent, so its frame top is the exponent plus 2.
  assign lead_normal = 10'(product_exponent_a) + 10'(product_exponent_b) - 10'(addend_exponent) - 10'sd125;
  assign lead_high = 10'sd257 - 10'(addend_exponent);
  assign lead = product_high ? lead_high : lead_normal;
  assign trail_normal = 10'(addend_exponent) + 10'sd125 - 10'(product_exponent_a) - 10'(product_exponent_b);
  assign trail_high = 10'(addend_exponent) - 10'sd257;
  assign trail = product_high ? trail_high : trail_normal;

  // Pick the operand that moves
  assign product_shift = product_zero | (lead <= 10'sd0);
  // Hold the distance at 0 when the addend moves, so the product path needs no select
  always_comb begin
    if (~product_shift) begin
      product_distance = 5'd0;
    end else if (trail > 10'sd31) begin
      product_distance = 5'd31;
    end else begin
      product_distance = trail[4:0];
    end
  end

  // Align the addend below the product frame
  assign addend_base = {1'b0, addend_significand, 6'd0};

  mts_shift_sticky #(
    .WIDTH    (23),
    .AMOUNT_W (9)
  ) u_align (
    .value   (addend_base),
    .amount  (lead[8:0]),
    .shifted (addend_shifted)
  );

  assign addend_aligned = product_shift ? addend_base : addend_shifted;

  // Exponent of bit 22 of the frame
  assign exponent = product_shift ? (10'(addend_exponent) + 10'sd1) : (frame_exponent + 10'sd3);

endmodule
