// Emit buffer
module mts_emit_buffer
  import mts_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           load,
  input  logic [DEPTH-1:0]               load_valid,
  input  logic [DEPTH-1:0][SORT_KEY_W-1:0] load_key,
  input  logic [DEPTH-1:0][INDEX_W-1:0]  load_index,
  input  logic [DEPTH-1:0][HANDLE_W-1:0] load_handle,

  input  logic                           hit_valid,
  input  logic [DIST_W-1:0]              hit_dist,

  input  logic                           accept,
  output logic                           any,
  output logic [SORT_KEY_W-1:0]          head_key,
  output logic [INDEX_W-1:0]             head_index,
  output logic [HANDLE_W-1:0]            head_handle
);

  logic [DEPTH-1:0]               valid;
  logic [DEPTH-1:0]               head;
  logic [DEPTH-1:0][SORT_KEY_W-1:0] key;
  logic [DEPTH-1:0][INDEX_W-1:0]  index;
  logic [DEPTH-1:0][HANDLE_W-1:0] handle;

  // Compare the nearest matching hit against every entry
  logic [DEPTH-1:0] kill;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      kill[j] = hit_valid & ({1'b0, key[j]} > hit_dist);
    end
  end

  // Track valid entries and the head
  // The valid entries always run from the head upward, so any valid entry means the head is valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      head <= '0;
    end else if (load) begin
      valid <= load_valid;
      head <= DEPTH'(1);
    end else begin
      valid <= valid & ~kill & ~(head & {DEPTH{accept}});
      if (accept) begin
        head <= head << 1;
      end
    end
  end

  assign any = |valid;

  // Select the head entry
  always_comb begin
    head_key = '0;
    head_index = '0;
    head_handle = '0;
    for (int j = 0; j < DEPTH; j++) begin
      head_key = head_key | ({SORT_KEY_W{head[j]}} & key[j]);
      head_index = head_index | ({INDEX_W{head[j]}} & index[j]);
      head_handle = head_handle | ({HANDLE_W{head[j]}} & handle[j]);
    end
  end

  // Hold the entries, each behind its own gate
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic                entry_clk;
    logic [SORT_KEY_W-1:0] key_q;
    logic [INDEX_W-1:0]  index_q;
    logic [HANDLE_W-1:0] handle_q;

    mts_clock_gate u_gate (
      .clk         (clk),
      .enable      (load & load_valid[j]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q <= load_key[j];
      index_q <= load_index[j];
      handle_q <= load_handle[j];
    end

    assign key[j] = key_q;
    assign index[j] = index_q;
    assign handle[j] = handle_q;
  end

endmodule
