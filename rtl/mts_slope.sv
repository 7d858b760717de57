// Lane slope stage
module mts_slope
  import mts_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [15:0]          in_subtri,
  input  logic [3*RF_W-1:0]    in_s,
  input  logic [3*RF_W-1:0]    in_o,
  input  logic [3*RF_W-1:0]    in_inv,
  input  logic [KEY_W-1:0]     in_tmax,

  output logic [2:0][7:0]      align_exponent_a,
  output logic [2:0][7:0]      align_exponent_b,
  output logic [2:0]           align_zero,
  output logic [2:0][31:0]     product,
  output logic [2:0]           product_negative,
  output logic [2:0]           product_zero,
  output logic [23:0]          limit,
  output logic [15:0]          subtri
);

  localparam int STAGES = 5;

  // Stage clocks, loaded by every beat whatever its boxes
  logic [STAGES:1] valid_q;
  logic [STAGES:1] stage_clk;
  logic [STAGES:1] stage_enable;

  assign stage_enable = {valid_q[STAGES-1:1], in_valid};

  for (genvar k = 1; k <= STAGES; k++) begin : g_gate
    mts_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], in_valid};
    end
  end

  // Carry the subtriangle header and the hit distance limit
  // Only bits 31:8 of tmax matter, because a key has its low byte clear.
  logic [15:0] subtri1_q;
  logic [15:0] subtri2_q;
  logic [15:0] subtri3_q;
  logic [15:0] subtri4_q;
  logic [15:0] subtri5_q;
  logic [23:0] limit1_q;
  logic [23:0] limit2_q;
  logic [23:0] limit3_q;
  logic [23:0] limit4_q;

  always_ff @(posedge stage_clk[1]) begin
    subtri1_q <= in_subtri;
    limit1_q <= in_tmax[31:8];
  end

  always_ff @(posedge stage_clk[2]) begin
    subtri2_q <= subtri1_q;
    limit2_q <= limit1_q;
  end

  always_ff @(posedge stage_clk[3]) begin
    subtri3_q <= subtri2_q;
    limit3_q <= limit2_q;
  end

  always_ff @(posedge stage_clk[4]) begin
    subtri4_q <= subtri3_q;
    limit4_q <= limit3_q;
  end

  always_ff @(posedge stage_clk[5]) begin
    subtri5_q <= subtri4_q;
  end

  assign limit = limit4_q;
  assign subtri = subtri5_q;

  for (genvar a = 0; a < 3; a++) begin : g_axis

    logic [RF_W-1:0] origin;
    logic [RF_W-1:0] start;
    logic [RF_W-1:0] inverse;

    logic            diff_sign;
    logic [9:0]      diff_exponent;
    logic [20:0]     diff_magnitude;
    logic [RF_W-1:0] diff;
    logic            diff_sign_q;
    logic [9:0]      diff_exponent_q;
    logic [20:0]     diff_magnitude_q;
    logic            diff_up_q;
    logic [RF_W-1:0] inverse1_q;
    logic [RF_W-1:0] diff_q;
    logic [RF_W-1:0] inverse2_q;
    logic [31:0]     slope;
    logic            slope_negative;
    logic            slope_zero;
    logic [31:0]     product_q;
    logic            product_negative_q;
    logic            product_zero_q;

    assign start = in_s[a*RF_W +: RF_W];
    assign origin = in_o[a*RF_W +: RF_W];
    assign inverse = in_inv[a*RF_W +: RF_W];

    // Stage 1: align s - o
    mts_rf_add_align u_diff_align (
      .a         (start),
      .b         ({~origin[RF_W-1], origin[RF_W-2:0]}),
      .sign      (diff_sign),
      .exponent  (diff_exponent),
      .magnitude (diff_magnitude)
    );

    always_ff @(posedge stage_clk[1]) begin
      diff_sign_q <= diff_sign;
      diff_exponent_q <= diff_exponent;
      diff_magnitude_q <= diff_magnitude;
      diff_up_q <= inverse[RF_W-1];
      inverse1_q <= inverse;
    end

    // Stage 2: round d outward
    mts_rf_round #(
      .WIDTH (21)
    ) u_diff_round (
      .sign      (diff_sign_q),
      .round_up  (diff_up_q),
      .zero      (1'b0),
      .exponent  (diff_exponent_q),
      .magnitude (diff_magnitude_q),
      .result    (diff)
    );

    always_ff @(posedge stage_clk[2]) begin
      diff_q <= diff;
      inverse2_q <= inverse1_q;
    end

    // Stage 3: multiply d by the inverse
    mts_rf_mul u_slope_mul (
      .a       (diff_q),
      .b       (inverse2_q),
      .sign    (slope_negative),
      .zero    (slope_zero),
      .product (slope)
    );

    assign align_exponent_a[a] = diff_q[22:15];
    assign align_exponent_b[a] = inverse2_q[22:15];
    assign align_zero[a] = slope_zero;

    always_ff @(posedge stage_clk[3]) begin
      product_q <= slope;
      product_negative_q <= slope_negative;
      product_zero_q <= slope_zero;
    end

    assign product[a] = product_q;
    assign product_negative[a] = product_negative_q;
    assign product_zero[a] = product_zero_q;

  end

endmodule
