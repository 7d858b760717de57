// Insertion window
module mts_window
  import mts_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           clear,
  input  logic [1:0]                     insert_valid,
  input  logic [1:0][SORT_KEY_W-1:0]     insert_key,
  input  logic [1:0][INDEX_W-1:0]        insert_index,
  input  logic [1:0][HANDLE_W-1:0]       insert_handle,

  input  logic                           hit_valid,
  input  logic [DIST_W-1:0]              hit_dist,

  output logic [DEPTH-1:0]               valid,
  output logic [DEPTH-1:0]               kill,
  output logic [DEPTH-1:0][SORT_KEY_W-1:0] key,
  output logic [DEPTH-1:0][INDEX_W-1:0]  index,
  output logic [DEPTH-1:0][HANDLE_W-1:0] handle,
  output logic                           evict
);

  localparam int ORDER_W = SORT_KEY_W + INDEX_W;

  // Compare the nearest matching hit against every entry
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      kill[j] = valid[j] & hit_valid & ({1'b0, key[j]} > hit_dist);
    end
  end

  logic [DEPTH-1:0] survive;

  assign survive = valid & ~kill;

  // Compare both inserts against every entry and each other
  // An insert passed the hit filter, so it always lands ahead of any entry killed in the same cycle.
  logic [1:0][ORDER_W-1:0]   insert_order;
  logic [DEPTH-1:0]          ahead_a;
  logic [DEPTH-1:0]          ahead_b;
  logic                      a_first;

  assign insert_order[0] = {insert_key[0], insert_index[0]};
  assign insert_order[1] = {insert_key[1], insert_index[1]};

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      ahead_a[j] = insert_valid[0] & (~valid[j] | (insert_order[0] < {key[j], index[j]}));
      ahead_b[j] = insert_valid[1] & (~valid[j] | (insert_order[1] < {key[j], index[j]}));
    end
  end

  assign a_first = insert_valid[0] & (~insert_valid[1] | (insert_order[0] < insert_order[1]));

  // Order the two inserts
  logic [DEPTH-1:0]    ahead_low;
  logic [DEPTH-1:0]    ahead_high;
  logic [SORT_KEY_W-1:0] low_key;
  logic [INDEX_W-1:0]  low_index;
  logic [HANDLE_W-1:0] low_handle;
  logic [SORT_KEY_W-1:0] high_key;
  logic [INDEX_W-1:0]  high_index;
  logic [HANDLE_W-1:0] high_handle;

  assign ahead_low = a_first ? ahead_a : ahead_b;
  assign ahead_high = a_first ? ahead_b : ahead_a;
  assign low_key = a_first ? insert_key[0] : insert_key[1];
  assign low_index = a_first ? insert_index[0] : insert_index[1];
  assign low_handle = a_first ? insert_handle[0] : insert_handle[1];
  assign high_key = a_first ? insert_key[1] : insert_key[0];
  assign high_index = a_first ? insert_index[1] : insert_index[0];
  assign high_handle = a_first ? insert_handle[1] : insert_handle[0];

  // Select the source of each position
  // ahead_low and ahead_high are thermometers, so each position takes exactly one source.
  logic [DEPTH-1:0] take_keep;
  logic [DEPTH-1:0] take_low;
  logic [DEPTH-1:0] take_high;
  logic [DEPTH-1:0] take_shift1;
  logic [DEPTH-1:0] take_shift2;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      take_keep[j] = ~ahead_low[j];
      if (j == 0) begin
        take_low[j] = ahead_low[j];
        take_high[j] = 1'b0;
        take_shift1[j] = 1'b0;
        take_shift2[j] = 1'b0;
      end else if (j == 1) begin
        take_low[j] = ahead_low[j] & ~ahead_low[j-1];
        take_high[j] = ahead_high[j-1];
        take_shift1[j] = ahead_low[j-1] & ~ahead_high[j-1];
        take_shift2[j] = 1'b0;
      end else begin
        take_low[j] = ahead_low[j] & ~ahead_low[j-1];
        take_high[j] = ahead_high[j-1] & ~ahead_high[j-2];
        take_shift1[j] = ahead_low[j-1] & ~ahead_high[j-1];
        take_shift2[j] = ahead_high[j-2];
      end
    end
  end

  // Build the next contents
  logic [DEPTH-1:0]               next_valid;
  logic [DEPTH-1:0][SORT_KEY_W-1:0] next_key;
  logic [DEPTH-1:0][INDEX_W-1:0]  next_index;
  logic [DEPTH-1:0][HANDLE_W-1:0] next_handle;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      next_valid[j] = (take_keep[j] & survive[j]) | take_low[j] | take_high[j];
      next_key[j] = ({SORT_KEY_W{take_keep[j]}} & key[j])
                  | ({SORT_KEY_W{take_low[j]}} & low_key)
                  | ({SORT_KEY_W{take_high[j]}} & high_key);
      next_index[j] = ({INDEX_W{take_keep[j]}} & index[j])
                    | ({INDEX_W{take_low[j]}} & low_index)
                    | ({INDEX_W{take_high[j]}} & high_index);
      next_handle[j] = ({HANDLE_W{take_keep[j]}} & handle[j])
                     | ({HANDLE_W{take_low[j]}} & low_handle)
                     | ({HANDLE_W{take_high[j]}} & high_handle);
      if (j >= 1) begin
        next_valid[j] = next_valid[j] | (take_shift1[j] & survive[j-1]);
        next_key[j] = next_key[j] | ({SORT_KEY_W{take_shift1[j]}} & key[j-1]);
        next_index[j] = next_index[j] | ({INDEX_W{take_shift1[j]}} & index[j-1]);
        next_handle[j] = next_handle[j] | ({HANDLE_W{take_shift1[j]}} & handle[j-1]);
      end
      if (j >= 2) begin
        next_valid[j] = next_valid[j] | (take_shift2[j] & survive[j-2]);
        next_key[j] = next_key[j] | ({SORT_KEY_W{take_shift2[j]}} & key[j-2]);
        next_index[j] = next_index[j] | ({INDEX_W{take_shift2[j]}} & index[j-2]);
        next_handle[j] = next_handle[j] | ({HANDLE_W{take_shift2[j]}} & handle[j-2]);
      end
    end
  end

  // Flag an entry pushed off the end
  assign evict = (survive[DEPTH-1] & (|insert_valid)) | (survive[DEPTH-2] & (&insert_valid));

  // Hold the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid <= next_valid;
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
      .enable      (ahead_low[j]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q <= next_key[j];
      index_q <= next_index[j];
      handle_q <= next_handle[j];
    end

    assign key[j] = key_q;
    assign index[j] = index_q;
    assign handle[j] = handle_q;
  end

endmodule
