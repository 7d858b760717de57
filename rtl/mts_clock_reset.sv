// Clocks and resets
module mts_clock_reset (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       clk_test,
  input  logic       rst_core_n,
  input  logic       rst_ring_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_group,
  output logic       clk_ring_tree,
  output logic       core_rst,
  output logic       ring_rst,
  output logic [1:0] scan_phase
);

  // Count test clock phases
  logic [1:0] divider_q;

  always_ff @(posedge clk_test) begin
    if (!test_mode) begin
      divider_q <= 2'd0;
    end else begin
      divider_q <= divider_q + 2'd1;
    end
  end

  assign scan_phase = divider_q;

  // Gate one test clock phase in four per shift group
  logic [3:0] clk_shift;

  mts_clock_gate u_shift_gate0 (
    .clk         (clk_test),
    .enable      (divider_q == 2'd0),
    .test_enable (1'b0),
    .gclk        (clk_shift[0])
  );

  mts_clock_gate u_shift_gate1 (
    .clk         (clk_test),
    .enable      (divider_q == 2'd1),
    .test_enable (1'b0),
    .gclk        (clk_shift[1])
  );

  mts_clock_gate u_shift_gate2 (
    .clk         (clk_test),
    .enable      (divider_q == 2'd2),
    .test_enable (1'b0),
    .gclk        (clk_shift[2])
  );

  mts_clock_gate u_shift_gate3 (
    .clk         (clk_test),
    .enable      (divider_q == 2'd3),
    .test_enable (1'b0),
    .gclk        (clk_shift[3])
  );

  // Select shift clocks during scan shift
  logic shift;

  assign shift = test_mode & scan_en;

  mts_clock_mux u_group_mux0 (
    .clk0   (clk_core),
    .clk1   (clk_shift[0]),
    .select (shift),
    .clk    (clk_group[0])
  );

  mts_clock_mux u_group_mux1 (
    .clk0   (clk_core),
    .clk1   (clk_shift[1]),
    .select (shift),
    .clk    (clk_group[1])
  );

  mts_clock_mux u_group_mux2 (
    .clk0   (clk_core),
    .clk1   (clk_shift[2]),
    .select (shift),
    .clk    (clk_group[2])
  );

  mts_clock_mux u_group_mux3 (
    .clk0   (clk_core),
    .clk1   (clk_shift[3]),
    .select (shift),
    .clk    (clk_group[3])
  );

  mts_clock_mux u_ring_mux (
    .clk0   (clk_ring),
    .clk1   (clk_shift[0]),
    .select (shift),
    .clk    (clk_ring_tree)
  );

  // Synchronize reset release in each domain
  // The inversion sits ahead of the synchronizer so that both resets leave a
  // flop, because each is synchronized again into the other domain.
  mts_sync u_core_reset_sync (
    .clk (clk_group[0]),
    .d   (~rst_core_n),
    .q   (core_rst)
  );

  mts_sync u_ring_reset_sync (
    .clk (clk_ring_tree),
    .d   (~rst_ring_n),
    .q   (ring_rst)
  );

endmodule
