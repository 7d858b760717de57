// Slab sum, product rounding and add
module mts_slab_add (
  input  logic [31:0] product,
  input  logic        product_negative,
  input  logic        product_zero,
  input  logic        product_high,
  input  logic        product_top,
  input  logic        product_low,
  input  logic        product_bottom,
  input  logic [4:0]  product_distance,
  input  logic [22:0] addend_aligned,
  input  logic        addend_negative,
  output logic        positive,
  output logic [22:0] magnitude
);

  logic        product_wide;
  logic [15:0] truncated;
  logic        inexact;
  logic [16:0] rounded;
  logic        flush;
  logic        saturate;
  logic [17:0] frame_significand;
  logic [22:0] product_base;
  logic [22:0] product_aligned;
  logic        product_below;
  logic [23:0] product_term;
  logic [23:0] addend_term;
  logic [23:0] total;

  // Round the product down to 16 bits
  assign product_wide = product[31];
  assign truncated = product_wide ? product[31:16] : product[30:15];
  assign inexact = product_wide ? (product[15:0] != 16'd0) : (product[14:0] != 15'd0);
  assign rounded = {1'b0, truncated} + {16'd0, product_negative & inexact};

  // Flush and saturate on the exact product
  assign flush = product_zero | product_low | (product_bottom & ~product_wide);
  assign saturate = product_high | (product_top & product_wide);

  // Place the rounded product in the frame, bit 15 at the product exponent
  // A negative saturated product is never summed to a positive result, so only the positive one is set to MAX.
  always_comb begin
    if (flush) begin
      frame_significand = 18'd0;
    end else if (saturate & ~product_negative) begin
      frame_significand = 18'h0FFFF;
    end else if (product_wide) begin
      frame_significand = {rounded, 1'b0};
    end else begin
      frame_significand = {1'b0, rounded};
    end
  end

  assign product_base = {1'b0, frame_significand, 4'd0};

  // Align the product below the addend when the addend leads
  mts_shift_sticky #(
    .WIDTH    (23),
    .AMOUNT_W (5)
  ) u_align (
    .value   (product_base),
    .amount  (product_distance),
    .shifted (product_aligned)
  );

  // Add the signed terms
  // Only a positive sum can become the key, so both negative terms need no exact result.
  assign product_below = product_negative & ~flush;
  assign product_term = {1'b0, product_aligned} ^ {24{product_below}};
  assign addend_term = {1'b0, addend_aligned} ^ {24{addend_negative}};
  assign total = product_term + addend_term + {23'd0, product_below | addend_negative};

  // Keep positive sums only
  assign positive = ~(product_below & addend_negative) & ~(saturate & product_below) & ~total[23];
  assign magnitude = total[22:0];

endmodule
