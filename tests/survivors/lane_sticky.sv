// Survivor 15 against the slab round: the same entry distance with and without the changed sticky bit
// Stage 3's alignment feeds two copies of stage 4's sum, one of them with the survivor switched on, and each sum
// goes through stage 5's rounding. differ is high where the two rounded slab entries part. The product is any
// 32-bit value with bit 31 or 30 set, as every product of two RF24 significands has, so every input that the
// lane can see is included. Used by tests/survivors/run.sh on the copy of the RTL that apply.py makes.
module lane_sticky (
  input  logic [7:0]  exponent_a,
  input  logic [7:0]  exponent_b,
  input  logic        zero,
  input  logic [23:0] addend,
  input  logic [31:0] product,
  input  logic        product_negative,
  output logic        differ
);

  logic              high;
  logic              top;
  logic              low;
  logic              bottom;
  logic              addend_negative;
  logic [4:0]        distance;
  logic [22:0]       addend_aligned;
  logic signed [9:0] exponent;
  logic              positive_good;
  logic              positive_bad;
  logic [22:0]       magnitude_good;
  logic [22:0]       magnitude_bad;
  logic [23:0]       slab_good;
  logic [23:0]       slab_bad;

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

  mts_slab_add #(.MUTANT(0)) u_good (
    .product          (product),
    .product_negative (product_negative),
    .product_zero     (zero),
    .product_high     (high),
    .product_top      (top),
    .product_low      (low),
    .product_bottom   (bottom),
    .product_distance (distance),
    .addend_aligned   (addend_aligned),
    .addend_negative  (addend_negative),
    .positive         (positive_good),
    .magnitude        (magnitude_good)
  );

  mts_slab_add #(.MUTANT(1)) u_bad (
    .product          (product),
    .product_negative (product_negative),
    .product_zero     (zero),
    .product_high     (high),
    .product_top      (top),
    .product_low      (low),
    .product_bottom   (bottom),
    .product_distance (distance),
    .addend_aligned   (addend_aligned),
    .addend_negative  (addend_negative),
    .positive         (positive_bad),
    .magnitude        (magnitude_bad)
  );

  mts_rf_round #(.WIDTH(23)) u_round_good (
    .sign      (1'b0),
    .round_up  (1'b0),
    .zero      (~positive_good),
    .exponent  (exponent),
    .magnitude (magnitude_good),
    .result    (slab_good)
  );

  mts_rf_round #(.WIDTH(23)) u_round_bad (
    .sign      (1'b0),
    .round_up  (1'b0),
    .zero      (~positive_bad),
    .exponent  (exponent),
    .magnitude (magnitude_bad),
    .result    (slab_bad)
  );

  assign differ = (product[31:30] != 2'b00) && (slab_good != slab_bad);

endmodule
