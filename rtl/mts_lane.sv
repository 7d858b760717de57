// Entry lane
module mts_lane
  import mts_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic                in_box_valid,
  input  logic [BOX_W-1:0]    in_box,
  input  logic [7:0]          in_scale,
  input  logic [3*RF_W-1:0]   in_inv,
  input  logic [TAG_W-1:0]    in_tag,

  input  logic [2:0][7:0]     align_exponent_a,
  input  logic [2:0][7:0]     align_exponent_b,
  input  logic [2:0]          align_zero,
  input  logic [2:0][31:0]    product,
  input  logic [2:0]          product_negative,
  input  logic [2:0]          product_zero,
  input  logic [23:0]         limit,

  output logic                out_valid,
  output logic                out_keep,
  output logic                out_filtered,
  output logic [SORT_KEY_W-1:0] out_key,
  output logic [7:0]          out_box_id,
  output logic [TAG_W-1:0]    out_tag
);

  localparam int STAGES = 5;

  // Control pipeline
  logic [STAGES:1]            valid_q;
  logic [STAGES:1]            box_valid_q;
  logic [STAGES:1][TAG_W-1:0] tag_q;
  logic                       keep_q;
  logic                       filtered_q;

  // Stage clocks
  logic [STAGES:1] stage_clk;
  logic [STAGES:1] stage_enable;

  // Carried box number
  logic [7:0] box_id1_q;
  logic [7:0] box_id2_q;
  logic [7:0] box_id3_q;
  logic [7:0] box_id4_q;
  logic [7:0] box_id5_q;

  // Per axis datapath
  logic [2:0]                  step_sign_q;
  logic [2:0]                  step_zero_q;
  logic [2:0][9:0]             step_exponent_q;
  logic [2:0][23:0]            step_magnitude_q;
  logic [2:0][RF_W-1:0]        step_q;
  logic [2:0]                  product_high_q;
  logic [2:0]                  product_top_q;
  logic [2:0]                  product_low_q;
  logic [2:0]                  product_bottom_q;
  logic [2:0][4:0]             product_distance_q;
  logic [2:0][22:0]            addend_aligned_q;
  logic [2:0]                  addend_negative_q;
  logic [2:0][9:0]             frame_exponent3_q;
  logic [2:0]                  sum_positive_q;
  logic [2:0][22:0]            sum_magnitude_q;
  logic [2:0][9:0]             frame_exponent4_q;
  logic [22:0]                 distance_q;

  // Combinational results
  logic [2:0]                  step_sign;
  logic [2:0]                  step_zero;
  logic [2:0][9:0]             step_exponent;
  logic [2:0][23:0]            step_magnitude;
  logic [2:0][RF_W-1:0]        step;
  logic [2:0]                  product_high;
  logic [2:0]                  product_top;
  logic [2:0]                  product_low;
  logic [2:0]                  product_bottom;
  logic [2:0][4:0]             product_distance;
  logic [2:0][22:0]            addend_aligned;
  logic [2:0]                  addend_negative;
  logic [2:0][9:0]             frame_exponent;
  logic [2:0]                  sum_positive;
  logic [2:0][22:0]            sum_magnitude;
  logic [2:0][RF_W-1:0]        slab;
  logic [2:0]                  below;
  logic [22:0]                 distance;
  logic                        below_limit;

  // Gate each stage on the valid it loads
  assign stage_enable = {valid_q[STAGES-1:1], in_valid};

  for (genvar k = 1; k <= STAGES; k++) begin : g_gate
    mts_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );
  end

  // Delay valid, box valid and tag
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      box_valid_q <= '0;
      tag_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], in_valid};
      box_valid_q <= {box_valid_q[STAGES-1:1], in_valid & in_box_valid};
      tag_q <= {tag_q[STAGES-1:1], in_tag};
    end
  end

  // Carry the box number
  always_ff @(posedge stage_clk[1]) begin
    box_id1_q <= in_box[7:0];
  end

  always_ff @(posedge stage_clk[2]) begin
    box_id2_q <= box_id1_q;
  end

  always_ff @(posedge stage_clk[3]) begin
    box_id3_q <= box_id2_q;
  end

  always_ff @(posedge stage_clk[4]) begin
    box_id4_q <= box_id3_q;
  end

  always_ff @(posedge stage_clk[5]) begin
    box_id5_q <= box_id4_q;
  end

  for (genvar a = 0; a < 3; a++) begin : g_axis

    logic [RF_W-1:0] inverse;
    logic            inverse_negative;
    logic [7:0]      count_base;

    assign inverse = in_inv[a*RF_W +: RF_W];
    assign inverse_negative = inverse[RF_W-1];

    // Stage 1: pick the box face, multiply q by the scaled inverse
    // The exit face is qmax + 1, whose increment is left to the multiplier.
    assign count_base = inverse_negative ? in_box[32 + 8*a +: 8] : in_box[8 + 8*a +: 8];

    mts_rf_int_mul u_step_mul (
      .count_base      (count_base),
      .count_increment (inverse_negative),
      .factor          (inverse),
      .scale           (in_scale),
      .sign            (step_sign[a]),
      .zero            (step_zero[a]),
      .exponent        (step_exponent[a]),
      .magnitude       (step_magnitude[a])
    );

    always_ff @(posedge stage_clk[1]) begin
      step_sign_q[a] <= step_sign[a];
      step_zero_q[a] <= step_zero[a];
      step_exponent_q[a] <= step_exponent[a];
      step_magnitude_q[a] <= step_magnitude[a];
    end

    // Stage 2: round C down
    mts_rf_round #(
      .WIDTH (24)
    ) u_step_round (
      .sign      (step_sign_q[a]),
      .round_up  (1'b0),
      .zero      (step_zero_q[a]),
      .exponent  (step_exponent_q[a]),
      .magnitude (step_magnitude_q[a]),
      .result    (step[a])
    );

    always_ff @(posedge stage_clk[2]) begin
      step_q[a] <= step[a];
    end

    // Stage 3: align C to the frame of the shared product d x inverse
    mts_slab_align u_slab_align (
      .product_exponent_a (align_exponent_a[a]),
      .product_exponent_b (align_exponent_b[a]),
      .product_zero       (align_zero[a]),
      .addend             (step_q[a]),
      .product_high       (product_high[a]),
      .product_top        (product_top[a]),
      .product_low        (product_low[a]),
      .product_bottom     (product_bottom[a]),
      .product_distance   (product_distance[a]),
      .addend_aligned     (addend_aligned[a]),
      .addend_negative    (addend_negative[a]),
      .exponent           (frame_exponent[a])
    );

    always_ff @(posedge stage_clk[3]) begin
      product_high_q[a] <= product_high[a];
      product_top_q[a] <= product_top[a];
      product_low_q[a] <= product_low[a];
      product_bottom_q[a] <= product_bottom[a];
      product_distance_q[a] <= product_distance[a];
      addend_aligned_q[a] <= addend_aligned[a];
      addend_negative_q[a] <= addend_negative[a];
      frame_exponent3_q[a] <= frame_exponent[a];
    end

    // Stage 4: round A down and add C
    mts_slab_add u_slab_add (
      .product          (product[a]),
      .product_negative (product_negative[a]),
      .product_zero     (product_zero[a]),
      .product_high     (product_high_q[a]),
      .product_top      (product_top_q[a]),
      .product_low      (product_low_q[a]),
      .product_bottom   (product_bottom_q[a]),
      .product_distance (product_distance_q[a]),
      .addend_aligned   (addend_aligned_q[a]),
      .addend_negative  (addend_negative_q[a]),
      .positive         (sum_positive[a]),
      .magnitude        (sum_magnitude[a])
    );

    always_ff @(posedge stage_clk[4]) begin
      sum_positive_q[a] <= sum_positive[a];
      sum_magnitude_q[a] <= sum_magnitude[a];
      frame_exponent4_q[a] <= frame_exponent3_q[a];
    end

    // Stage 5: round t down and compare it with the limit
    // Negative sums never win the maximum against 0, so they are flushed like tiny ones.
    mts_rf_round #(
      .WIDTH (23)
    ) u_slab_round (
      .sign      (1'b0),
      .round_up  (1'b0),
      .zero      (~sum_positive_q[a]),
      .exponent  (frame_exponent4_q[a]),
      .magnitude (sum_magnitude_q[a]),
      .result    (slab[a])
    );

    assign below[a] = (limit[23] == 1'b1) | (slab[a][22:0] <= limit[22:0]);

  end

  // Take the largest slab entry
  always_comb begin
    if ((slab[0][22:0] >= slab[1][22:0]) & (slab[0][22:0] >= slab[2][22:0])) begin
      distance = slab[0][22:0];
    end else if (slab[1][22:0] >= slab[2][22:0]) begin
      distance = slab[1][22:0];
    end else begin
      distance = slab[2][22:0];
    end
  end

  assign below_limit = &below;

  always_ff @(posedge stage_clk[5]) begin
    distance_q <= distance;
  end

  // Decide keep or filter
  always_ff @(posedge clk) begin
    if (rst) begin
      keep_q <= 1'b0;
      filtered_q <= 1'b0;
    end else begin
      keep_q <= box_valid_q[STAGES-1] & below_limit;
      filtered_q <= box_valid_q[STAGES-1] & ~below_limit;
    end
  end

  // Outputs
  assign out_valid = valid_q[STAGES];
  assign out_keep = keep_q;
  assign out_filtered = filtered_q;
  assign out_key = distance_q;
  assign out_box_id = box_id5_q;
  assign out_tag = tag_q[STAGES];

endmodule
