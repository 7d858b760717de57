// Sorting context
module mts_context
  import mts_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8,
  parameter int CONTEXT = 0
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  output logic                           idle,
  output logic                           busy,

  input  logic                           take_valid,
  input  logic [SLOT_W-1:0]              take_slot,
  input  logic [EPOCH_W-1:0]             take_epoch,
  input  logic [COUNT_W-1:0]             take_count,
  input  logic                           take_overflow,
  input  logic [DIST_W-1:0]              take_tmax,

  output logic [ENTRIES-1:0]             read_want,
  output logic [SLOT_W-1:0]              read_slot,
  input  logic [1:0]                     grant,
  input  logic [1:0][INDEX_W-1:0]        grant_index,
  input  logic [1:0]                     rd_valid,
  input  logic [1:0][INDEX_W-1:0]        rd_index,
  input  logic [1:0][SORT_KEY_W-1:0]     rd_key,
  input  logic [1:0][HANDLE_W-1:0]       rd_handle,

  input  logic [PORTS-1:0]               hit_valid,
  input  logic [PORTS-1:0][SLOT_W-1:0]   hit_slot,
  input  logic [PORTS-1:0][EPOCH_W-1:0]  hit_epoch,
  input  logic [PORTS-1:0][DIST_W-1:0]   hit_dist,
  input  logic [PORTS-1:0][PORTS-1:0]    hit_first,
  output logic [PORTS-1:0]               hit_match,

  output logic                           emit_valid,
  output logic [EMIT_W-1:0]              emit_data,
  input  logic                           emit_accept,

  output logic                           ret_valid,
  output logic [15:0]                    ret_data,
  input  logic                           ret_accept
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int OUTSTANDING_W = 4;

  // Build the mask of the first entries
  function automatic logic [ENTRIES-1:0] mask_below(input logic [COUNT_W-1:0] count);
    logic [ENTRIES-1:0] mask;
    for (int i = 0; i < ENTRIES; i++) begin
      mask[i] = COUNT_W'(i) < count;
    end
    return mask;
  endfunction

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_READ,
    WINDOW_DONE,
    WINDOW_FLUSH
  } window_state_t;

  // Window part state
  window_state_t             state;
  logic [SLOT_W-1:0]         window_slot;
  logic [EPOCH_W-1:0]        window_epoch;
  logic [COUNT_W-1:0]        window_count;
  logic                      window_overflow;
  logic [DIST_W-1:0]         window_hit;
  logic [ENTRIES-1:0]        finished;
  logic [ENTRIES-1:0]        want;
  logic [OUTSTANDING_W-1:0]  outstanding;
  logic                      evicted;
  logic                      threshold_valid;
  logic [SORT_KEY_W-1:0]     threshold_key;

  // Emit part state
  logic [SLOT_W-1:0]         emit_slot;
  logic [EPOCH_W-1:0]        emit_epoch;
  logic [COUNT_W-1:0]        emit_count;
  logic                      emit_overflow;
  logic                      emit_final;
  logic                      emit_same;
  logic                      emit_any;

  logic                      reading;
  logic                      done;
  logic                      window_hold;
  logic                      emit_hold;

  assign reading = state == WINDOW_READ;
  assign done = state == WINDOW_DONE;
  assign window_hold = reading | done;
  assign emit_hold = emit_final | emit_any;

  // Match hits against each part's ray
  logic [PORTS-1:0] window_match;
  logic [PORTS-1:0] emit_match;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      window_match[p] = hit_valid[p] & window_hold & (hit_slot[p] == window_slot) & (hit_epoch[p] == window_epoch);
      emit_match[p] = hit_valid[p] & emit_hold & (hit_slot[p] == emit_slot) & (hit_epoch[p] == emit_epoch);
    end
  end

  assign hit_match = window_match | emit_match;

  // Pick each part's nearest matching hit, ties going to the lower port
  // An entry is beyond some matching hit exactly when it is beyond the nearest one, so each entry
  // needs one compare.
  logic [PORTS-1:0]  window_pick;
  logic [PORTS-1:0]  emit_pick;
  logic              window_near_valid;
  logic              emit_near_valid;
  logic [DIST_W-1:0] window_near;
  logic [DIST_W-1:0] emit_near;

  always_comb begin
    window_near = '0;
    emit_near = '0;
    for (int p = 0; p < PORTS; p++) begin
      window_pick[p] = window_match[p];
      emit_pick[p] = emit_match[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          window_pick[p] = window_pick[p] & (~window_match[q] | hit_first[p][q]);
          emit_pick[p] = emit_pick[p] & (~emit_match[q] | hit_first[p][q]);
        end
      end
      window_near = window_near | ({DIST_W{window_pick[p]}} & hit_dist[p]);
      emit_near = emit_near | ({DIST_W{emit_pick[p]}} & hit_dist[p]);
    end
  end

  assign window_near_valid = |window_match;
  assign emit_near_valid = |emit_match;

  // Filter returned entries against the held and the new hits
  // The returns compare against each hit in parallel with the slot match, because the insert select
  // waits for this result.
  logic [1:0][PORTS-1:0] return_beyond;
  logic [1:0]            return_far;
  logic [1:0]            insert_valid;
  logic [1:0]            reject;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        return_beyond[k][p] = window_match[p] & ({1'b0, rd_key[k]} > hit_dist[p]);
      end
      return_far[k] = ({1'b0, rd_key[k]} > window_hit) | (|return_beyond[k]);
      insert_valid[k] = rd_valid[k] & reading & ~return_far[k];
      reject[k] = rd_valid[k] & reading & return_far[k];
    end
  end

  // Insertion window
  logic                          window_clear;
  logic [DEPTH-1:0]              window_valid;
  logic [DEPTH-1:0]              window_kill;
  logic [DEPTH-1:0][SORT_KEY_W-1:0] window_key;
  logic [DEPTH-1:0][INDEX_W-1:0] window_index;
  logic [DEPTH-1:0][HANDLE_W-1:0] window_handle;
  logic                          window_evict;

  mts_window #(
    .DEPTH (DEPTH)
  ) u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear         (window_clear),
    .insert_valid  (insert_valid),
    .insert_key    (rd_key),
    .insert_index  (rd_index),
    .insert_handle (rd_handle),
    .hit_valid     (window_near_valid),
    .hit_dist      (window_near),
    .valid         (window_valid),
    .kill          (window_kill),
    .key           (window_key),
    .index         (window_index),
    .handle        (window_handle),
    .evict         (window_evict)
  );

  logic [DEPTH-1:0] window_survive;
  logic             window_any;

  assign window_survive = window_valid & ~window_kill;
  assign window_any = |window_valid;

  // Decode entry masks
  logic [ENTRIES-1:0] granted_mask;
  logic [ENTRIES-1:0] settle_mask;
  logic [ENTRIES-1:0] window_mask;

  always_comb begin
    granted_mask = '0;
    settle_mask = '0;
    window_mask = '0;
    for (int k = 0; k < 2; k++) begin
      if (grant[k]) begin
        granted_mask[grant_index[k]] = 1'b1;
      end
      if (reject[k]) begin
        settle_mask[rd_index[k]] = 1'b1;
      end
    end
    for (int j = 0; j < DEPTH; j++) begin
      if (window_kill[j]) begin
        settle_mask[window_index[j]] = 1'b1;
      end
      if (window_valid[j]) begin
        window_mask[window_index[j]] = 1'b1;
      end
    end
  end

  // Count reads in flight
  logic [OUTSTANDING_W-1:0] grant_count;
  logic [OUTSTANDING_W-1:0] return_count;
  logic [OUTSTANDING_W-1:0] outstanding_next;

  assign grant_count = OUTSTANDING_W'(grant[0]) + OUTSTANDING_W'(grant[1]);
  assign return_count = OUTSTANDING_W'(rd_valid[0]) + OUTSTANDING_W'(rd_valid[1]);
  assign outstanding_next = outstanding + grant_count - return_count;

  // End the pass once every wanted entry has come back
  logic pass_end;

  assign pass_end = reading & (want == '0) & (outstanding == return_count);

  // Decide the retire and hand-over steps
  // Every step below reads registers only, so idle can rise in the cycle the window lets go of its ray.
  // An abort in the done state needs an eviction and a final move needs none, so idle leaves out the abort compare.
  logic emit_retire_want;
  logic emit_retire;
  logic emit_free;
  logic retire_open;
  logic emit_has_window;
  logic hit_below_threshold;
  logic abort;
  logic direct_retire;
  logic hand_over;
  logic move;
  logic move_final;
  logic move_more;
  logic next_pass;
  logic window_retire;
  logic window_leave;

  assign emit_retire_want = emit_final & ~emit_any;
  assign emit_retire = emit_retire_want & ~ret_valid;
  assign emit_free = ~emit_any & (~emit_final | emit_retire);
  assign retire_open = ~ret_valid & ~emit_retire_want;
  assign emit_has_window = emit_same & emit_any;
  assign hit_below_threshold = threshold_valid & (window_hit < {1'b0, threshold_key});
  assign abort = hit_below_threshold & ~emit_has_window & retire_open & (reading | (done & evicted));
  assign direct_retire = done & ~evicted & ~window_any & ~emit_has_window & retire_open;
  assign hand_over = done & ~evicted & ~window_any & emit_has_window;
  assign move_final = done & ~evicted & ~direct_retire & ~hand_over & emit_free;
  assign move_more = done & evicted & ~abort & window_any & emit_free;
  assign move = move_final | move_more;
  assign next_pass = move_more | (done & evicted & ~abort & ~window_any);
  assign window_retire = abort | direct_retire;
  assign window_leave = direct_retire | hand_over | move_final;

  // Offer the window a cycle early when the last entries of a final pass are coming back
  // The returns cannot push an entry out and the emit buffer is empty, so the window is sure to let go
  // of its ray in the done cycle, where the take then lands.
  logic no_evict;
  logic leave_next;

  assign no_evict = ~(window_valid[DEPTH-1] & (|rd_valid)) & ~(window_valid[DEPTH-2] & (&rd_valid));
  assign leave_next = pass_end & ~evicted & no_evict & ~emit_any & ~emit_final;

  assign idle = (state == WINDOW_IDLE) | window_leave | leave_next;
  assign window_clear = take_valid | move;

  // Advance the window part
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WINDOW_IDLE;
      want <= '0;
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
      case (state)
        WINDOW_IDLE: begin
          if (take_valid) begin
            state <= (take_count == '0) ? WINDOW_DONE : WINDOW_READ;
            want <= mask_below(take_count);
          end
        end
        WINDOW_READ: begin
          if (abort) begin
            state <= pass_end ? WINDOW_IDLE : WINDOW_FLUSH;
            want <= '0;
          end else begin
            if (pass_end) begin
              state <= WINDOW_DONE;
            end
            want <= want & ~granted_mask;
          end
        end
        WINDOW_DONE: begin
          if (take_valid) begin
            state <= (take_count == '0) ? WINDOW_DONE : WINDOW_READ;
            want <= mask_below(take_count);
          end else if (abort | window_leave) begin
            state <= WINDOW_IDLE;
          end else if (next_pass) begin
            state <= WINDOW_READ;
            want <= mask_below(window_count) & ~(finished | window_mask);
          end
        end
        default: begin
          if (outstanding == return_count) begin
            state <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  // Track entries moved or done, and evictions in the pass
  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= '0;
      evicted <= 1'b0;
      threshold_valid <= 1'b0;
    end else if (take_valid) begin
      finished <= '0;
      evicted <= 1'b0;
      threshold_valid <= 1'b0;
    end else if (next_pass) begin
      finished <= finished | window_mask;
      evicted <= 1'b0;
      threshold_valid <= threshold_valid | (|window_survive);
    end else begin
      finished <= finished | settle_mask;
      evicted <= evicted | window_evict;
      threshold_valid <= threshold_valid | (move & (|window_survive));
    end
  end

  // Keep the largest moved entry as the pass threshold
  logic [DEPTH-1:0] window_last;
  logic [SORT_KEY_W-1:0] last_key;

  always_comb begin
    last_key = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (j == DEPTH - 1) begin
        window_last[j] = window_survive[j];
      end else begin
        window_last[j] = window_survive[j] & ~window_survive[j+1];
      end
      last_key = last_key | ({SORT_KEY_W{window_last[j]}} & window_key[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (move & (|window_survive)) begin
      threshold_key <= last_key;
    end
  end

  // Keep the nearest hit of the window's ray
  always_ff @(posedge clk) begin
    if (take_valid) begin
      window_hit <= take_tmax;
    end else if (window_near_valid & (window_near < window_hit)) begin
      window_hit <= window_near;
    end
  end

  // Load the window part's ray
  // The slot is reset, because as read_slot it steers the queue arbiter's bank rotation even while no entry is wanted.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_slot <= '0;
    end else if (take_valid) begin
      window_slot <= take_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      window_epoch <= take_epoch;
      window_count <= take_count;
      window_overflow <= take_overflow;
    end
  end

  // Emit buffer
  logic [SORT_KEY_W-1:0] head_key;
  logic [INDEX_W-1:0]  head_index;
  logic [HANDLE_W-1:0] head_handle;

  mts_emit_buffer #(
    .DEPTH (DEPTH)
  ) u_emit (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (move),
    .load_valid  (window_survive),
    .load_key    (window_key),
    .load_index  (window_index),
    .load_handle (window_handle),
    .hit_valid   (emit_near_valid),
    .hit_dist    (emit_near),
    .accept      (emit_accept),
    .any         (emit_any),
    .head_key    (head_key),
    .head_index  (head_index),
    .head_handle (head_handle)
  );

  assign emit_valid = emit_any;
  assign emit_data = {head_handle, head_key, head_index, emit_epoch, emit_slot};

  // Track the emit part's ray
  always_ff @(posedge clk) begin
    if (rst) begin
      emit_final <= 1'b0;
      emit_same <= 1'b0;
    end else begin
      if (move) begin
        emit_final <= move_final;
        emit_same <= 1'b1;
      end else if (hand_over) begin
        emit_final <= 1'b1;
      end else if (emit_retire) begin
        emit_final <= 1'b0;
      end
      if (take_valid) begin
        emit_same <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      emit_slot <= window_slot;
      emit_epoch <= window_epoch;
      emit_count <= window_count;
      emit_overflow <= window_overflow;
    end
  end

  // Hold one retire until it is accepted
  logic [1:0] window_reason;
  logic [1:0] emit_reason;

  always_comb begin
    if (window_overflow) begin
      window_reason = REASON_OVERFLOWED;
    end else if (abort) begin
      window_reason = REASON_ABORTED;
    end else begin
      window_reason = REASON_EXHAUSTED;
    end
    emit_reason = emit_overflow ? REASON_OVERFLOWED : REASON_EXHAUSTED;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
    end else if (emit_retire | window_retire) begin
      ret_valid <= 1'b1;
    end else if (ret_accept) begin
      ret_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_retire) begin
      ret_data <= {emit_reason, emit_count, emit_epoch, emit_slot};
    end else if (window_retire) begin
      ret_data <= {window_reason, window_count, window_epoch, window_slot};
    end
  end

  assign read_want = want;
  assign read_slot = window_slot;
  assign busy = window_hold | emit_hold | ret_valid;

  // Check the handshakes
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~take_valid | (state == WINDOW_IDLE) | window_leave);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (granted_mask & ~want) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~emit_accept | emit_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~ret_accept | ret_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(move & emit_any));

endmodule
