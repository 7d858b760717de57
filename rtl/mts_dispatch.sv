// Dispatch and east-edge hit registers
module mts_dispatch
  import mts_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [CONTEXTS-1:0]             emit_valid,
  input  logic [CONTEXTS-1:0][EMIT_W-1:0] emit_data,
  output logic [CONTEXTS-1:0]             emit_accept,

  output logic [PORTS-1:0]                isect_valid,
  input  logic [PORTS-1:0]                isect_ready,
  output logic [PORTS-1:0][95:0]          isect_data,

  input  logic [PORTS-1:0]                hit_in_valid,
  input  logic [PORTS-1:0][63:0]          hit_in_data,
  output logic [PORTS-1:0]                hit_valid,
  output logic [PORTS-1:0][SLOT_W-1:0]    hit_slot,
  output logic [PORTS-1:0][EPOCH_W-1:0]   hit_epoch,
  output logic [PORTS-1:0][DIST_W-1:0]    hit_dist,
  output logic [PORTS-1:0][PORTS-1:0]     hit_first,

  output logic [2:0]                      ev_dispatched
);

  localparam int CONTEXT_W = $clog2(CONTEXTS);
  localparam int RANK_W = $clog2(CONTEXTS + 1);
  localparam int OFFER_W = EMIT_W + CONTEXT_W;

  // Register the hit returns
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid <= '0;
    end else begin
      hit_valid <= hit_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      hit_slot[p] <= hit_in_data[p][5:0];
      hit_epoch[p] <= hit_in_data[p][7:6];
      hit_dist[p] <= hit_in_data[p][63:64-DIST_W];
    end
  end

  // Order the registered hits by distance, ties going to the lower port
  // The contexts pick their nearest matching hit from this order, so the compares are made once here.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (q < p) begin
          hit_first[p][q] = hit_dist[p] < hit_dist[q];
        end else begin
          hit_first[p][q] = hit_dist[p] <= hit_dist[q];
        end
      end
    end
  end

  // Rank the emitting contexts in round-robin order
  // Candidate r is the r-th emitting context after the pointer, with its context number attached.
  logic [CONTEXT_W-1:0]                 pointer;
  logic [CONTEXTS-1:0][RANK_W-1:0]      rank;
  logic [RANK_W-1:0]                    emit_count;
  logic [CONTEXTS-1:0]                  candidate_valid;
  logic [CONTEXTS-1:0][OFFER_W-1:0]     candidate;
  logic [CONTEXTS-1:0][CONTEXT_W-1:0]   candidate_context;

  always_comb begin
    emit_count = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      rank[c] = '0;
      for (int d = 0; d < CONTEXTS; d++) begin
        rank[c] = rank[c] + RANK_W'(emit_valid[d] & (CONTEXT_W'(d - pointer) < CONTEXT_W'(c - pointer)));
      end
      emit_count = emit_count + RANK_W'(emit_valid[c]);
    end
    for (int r = 0; r < CONTEXTS; r++) begin
      candidate_valid[r] = emit_count > RANK_W'(r);
      candidate[r] = '0;
      candidate_context[r] = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        candidate[r] = candidate[r] | ({OFFER_W{emit_valid[c] & (rank[c] == RANK_W'(r))}} & {CONTEXT_W'(c), emit_data[c]});
        candidate_context[r] = candidate_context[r] | ({CONTEXT_W{emit_valid[c] & (rank[c] == RANK_W'(r))}} & CONTEXT_W'(c));
      end
    end
  end

  // Give the free ports the candidates in port order
  // Port p takes the candidate ranked by the number of free ports below it, so ready selects late in the path.
  logic [PORTS-1:0]             port_free;
  logic [PORTS-1:0][RANK_W-1:0] free_below;
  logic [RANK_W-1:0]            free_count;

  assign port_free = ~isect_valid | isect_ready;

  always_comb begin
    free_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      free_below[p] = free_count;
      free_count = free_count + RANK_W'(port_free[p]);
    end
  end

  // Accept the candidates that found a port
  logic [RANK_W-1:0] accept_count;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      emit_accept[c] = emit_valid[c] & (rank[c] < free_count) & ~rst;
    end
    accept_count = free_count < emit_count ? free_count : emit_count;
  end

  // Move the pointer past the last accepted context
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (accept_count != '0) begin
      pointer <= candidate_context[CONTEXT_W'(accept_count - 1'b1)] + 1'b1;
    end
  end

  // Load the port output registers
  // The port registers use plain load enables, because ready arrives late and could not meet a clock gate's earlier enable setup.
  logic [PORTS-1:0][OFFER_W-1:0] port_offer;

  always_ff @(posedge clk) begin
    if (rst) begin
      isect_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (port_free[p]) begin
          isect_valid[p] <= candidate_valid[CONTEXT_W'(free_below[p])];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_free[p]) begin
        port_offer[p] <= candidate[CONTEXT_W'(free_below[p])];
      end
    end
  end

  // Format the dispatched candidates
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      isect_data[p] = {24'd0, port_offer[p][EMIT_W-1:EMIT_W-HANDLE_W], 1'b0, port_offer[p][EMIT_W-HANDLE_W-1:13], 8'd0,
                       1'b0, port_offer[p][OFFER_W-1:EMIT_W], port_offer[p][12:0]};
    end
  end

  // Count transfers
  logic [PORTS-1:0] transfer;

  assign transfer = isect_valid & isect_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_dispatched <= '0;
    end else begin
      ev_dispatched <= 3'(transfer[0]) + 3'(transfer[1]) + 3'(transfer[2]) + 3'(transfer[3]);
    end
  end

endmodule
