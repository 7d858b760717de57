// Slab entry of one lane axis, for survivor 15
module lane_sticky (
  input  logic [7:0]  exponent_a,
  input  logic [7:0]  exponent_b,
  input  logic        zero,
  input  logic [23:0] addend,
  input  logic [31:0] product,
  input  logic        product_negative,
  output logic [23:0] slab
);

  logic              high;
  logic              top;
  logic              low;
  logic              bottom;
  logic              addend_negative;
  logic [4:0]        distance;
  logic [22:0]       addend_aligned;
  logic signed [9:0] exponent;
  logic [31:0]       significands;
  logic              positive;
  logic [22:0]       magnitude;

  // Keep bit 31 or 30 of the product set
  // Every product of two RF24 significands has one of them set, so a product with both clear is
  // taken as the same product with bit 30 set. The check then covers exactly the products that the
  // lane can see.
  assign significands = (product[31:30] == 2'b00) ? {2'b01, product[29:0]} : product;

  // Align, add and round as stages 3 to 5
  mts_slab_align u_align (
    .product_exponent_a (exponent_a),
    .product_exponent_b (exponent_b),
    .product_zero       (zero),
    .addend             (addend),
    .product_high       (high),
    .product_top        (top),
    .product_low        (low),
    .product_bottom     (bottom),
    .product_distance   (distance),
    .addend_aligned     (addend_aligned),
    .addend_negative    (addend_negative),
    .exponent           (exponent)
  );

`ifdef SURVIVOR_15
  mts_slab_add #(.MUTANT(1)) u_add (
`else
  mts_slab_add u_add (
`endif
    .product          (significands),
    .product_negative (product_negative),
    .product_zero     (zero),
    .product_high     (high),
    .product_top      (top),
    .product_low      (low),
    .product_bottom   (bottom),
    .product_distance (distance),
    .addend_aligned   (addend_aligned),
    .addend_negative  (addend_negative),
    .positive         (positive),
    .magnitude        (magnitude)
  );

  mts_rf_round #(.WIDTH(23)) u_round (
    .sign      (1'b0),
    .round_up  (1'b0),
    .zero      (~positive),
    .exponent  (exponent),
    .magnitude (magnitude),
    .result    (slab)
  );

endmodule
