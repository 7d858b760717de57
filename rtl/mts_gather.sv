// Candidate gather
module mts_gather
  import mts_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            cand_tvalid,
  output logic                            cand_tready,
  input  logic [255:0]                    cand_tdata,
  input  logic                            cand_tlast,
  input  logic [SLOTS-1:0]                slot_filling,
  input  logic [SLOTS-1:0][EPOCH_W-1:0]   slot_epoch,
  input  logic [1:0]                      setup_pending,
  input  logic [1:0][SLOT_W-1:0]          setup_pending_slot,
  output logic                            ray_read,
  output logic [SLOT_W-1:0]               ray_read_slot,
  input  logic [255:0]                    ray_table_data,
  input  logic [63:0]                     ray_state_data,
  output logic                            lane_valid,
  output logic [1:0]                      lane_box_valid,
  output logic [1:0][BOX_W-1:0]           lane_box,
  output logic [15:0]                     lane_subtri,
  output logic [7:0]                      lane_scale,
  output logic [3*RF_W-1:0]               lane_s,
  output logic [3*RF_W-1:0]               lane_o,
  output logic [3*RF_W-1:0]               lane_inv,
  output logic [KEY_W-1:0]                lane_tmax,
  output logic [TAG_W-1:0]                lane_tag,
  output logic                            ev_beat,
  output logic                            ev_beat_dropped
);

  // Beat layout kept after the port, reserved fields removed
  localparam int PAYLOAD_W = 16 + 8 + 3 * RF_W + 2 * BOX_W;
  localparam int BEAT_W = SLOT_W + EPOCH_W + 2 + PAYLOAD_W;
  localparam int PAYLOAD_LSB = SLOT_W + EPOCH_W + 2;

  // Candidate port skid buffer
  logic [BEAT_W:0]          port_data;
  logic                     skid_valid;
  logic                     skid_ready;
  logic [BEAT_W:0]          skid_data;
  logic [1:0]               skid_held_valid;
  logic [1:0][BEAT_W:0]     skid_held_data;

  assign port_data = {cand_tlast, cand_tdata[231:48], cand_tdata[39:16], cand_tdata[9:0]};

  mts_skid #(
    .WIDTH (BEAT_W + 1)
  ) u_skid (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (cand_tvalid),
    .in_ready   (cand_tready),
    .in_data    (port_data),
    .out_valid  (skid_valid),
    .out_ready  (skid_ready),
    .out_data   (skid_data),
    .held_valid (skid_held_valid),
    .held_data  (skid_held_data)
  );

  // Hold a first beat while a setup for its slot is still pending
  logic              expect_first;
  logic [SLOT_W-1:0] skid_slot;
  logic [1:0]        pending_match;
  logic              skid_wait;
  logic              skid_pop;

  assign skid_slot = skid_data[SLOT_W-1:0];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pending_match[k] = setup_pending[k] && (setup_pending_slot[k] == skid_slot);
    end
  end

  assign skid_wait = expect_first & (|pending_match);
  assign skid_ready = ~skid_wait;
  assign skid_pop = skid_valid & ~skid_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_first <= 1'b1;
    end else if (skid_pop) begin
      expect_first <= skid_data[BEAT_W];
    end
  end

  // Stage A: beat register and memory read request
  logic              clk_a;
  logic              a_valid;
  logic              a_first;
  logic              a_last;
  logic [BEAT_W-1:0] a_beat;
  logic              read_q;

  mts_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (skid_pop),
    .test_enable (scan_en),
    .gclk        (clk_a)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      read_q <= 1'b0;
    end else begin
      a_valid <= skid_pop;
      read_q <= skid_pop & expect_first;
    end
  end

  always_ff @(posedge clk_a) begin
    a_first <= expect_first;
    a_last <= skid_data[BEAT_W];
    a_beat <= skid_data[BEAT_W-1:0];
  end

  assign ray_read = read_q;
  assign ray_read_slot = a_beat[SLOT_W-1:0];

  // Check the slot on the first beat
  logic [SLOT_W-1:0]  a_slot;
  logic [EPOCH_W-1:0] a_epoch;
  logic               slot_live;
  logic               a_drop;
  logic [TAG_W-1:0]   a_tag;
  logic [SLOT_W-1:0]  ray_slot;
  logic [EPOCH_W-1:0] ray_epoch;
  logic               ray_drop;
  logic [SLOTS-1:0]   closed;

  assign a_slot = a_beat[SLOT_W-1:0];
  assign a_epoch = a_beat[SLOT_W+EPOCH_W-1:SLOT_W];
  assign slot_live = slot_filling[a_slot] && ~closed[a_slot] && (slot_epoch[a_slot] == a_epoch);

  always_comb begin
    if (a_first) begin
      a_drop = ~slot_live;
      a_tag = {a_drop, a_last, 1'b1, a_epoch, a_slot};
    end else begin
      a_drop = ray_drop;
      a_tag = {a_drop, a_last, 1'b0, ray_epoch, ray_slot};
    end
  end

  // Keep the ray's slot, epoch and drop flag for its later beats
  always_ff @(posedge clk) begin
    if (rst) begin
      ray_drop <= 1'b1;
    end else if (a_valid & a_first) begin
      ray_drop <= ~slot_live;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid & a_first) begin
      ray_slot <= a_slot;
      ray_epoch <= a_epoch;
    end
  end

  // Close the slot to further rays once one has been taken whole
  // A slot takes one ray for each setup. The slot stays filling until the completion of that ray comes
  // back from the queue, so the flag holds from the last beat until filling falls.
  logic              close;
  logic [SLOT_W-1:0] close_slot;

  assign close = a_valid & a_last & ~a_drop;
  assign close_slot = a_first ? a_slot : ray_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        closed[s] <= (closed[s] & slot_filling[s]) | (close & (close_slot == SLOT_W'(s)));
      end
    end
  end

  // Stage B: beat register while the memories answer
  logic                 clk_b;
  logic                 b_valid;
  logic                 b_first;
  logic [1:0]           b_box_valid;
  logic [TAG_W-1:0]     b_tag;
  logic [PAYLOAD_W-1:0] b_payload;

  mts_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gclk        (clk_b)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk_b) begin
    b_first <= a_first;
    b_box_valid <= a_beat[SLOT_W+EPOCH_W+1:SLOT_W+EPOCH_W] & ~{2{a_drop}};
    b_tag <= a_tag;
    b_payload <= a_beat[BEAT_W-1:PAYLOAD_LSB];
  end

  // Stage C: lane inputs
  logic clk_beat;
  logic clk_ray;
  logic ray_load;

  assign ray_load = b_valid & b_first;

  mts_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gclk        (clk_beat)
  );

  mts_clock_gate u_gate_ray (
    .clk         (clk),
    .enable      (ray_load),
    .test_enable (scan_en),
    .gclk        (clk_ray)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_box_valid <= 2'b00;
    end else begin
      lane_valid <= b_valid;
      lane_box_valid <= b_box_valid & {2{b_valid}};
    end
  end

  always_ff @(posedge clk_beat) begin
    lane_tag <= b_tag;
    lane_subtri <= b_payload[15:0];
    lane_scale <= b_payload[23:16];
    lane_s <= b_payload[24+3*RF_W-1:24];
    lane_box[0] <= b_payload[24+3*RF_W+BOX_W-1:24+3*RF_W];
    lane_box[1] <= b_payload[PAYLOAD_W-1:24+3*RF_W+BOX_W];
  end

  // Load the ray words on its first beat and hold them for the later ones
  always_ff @(posedge clk_ray) begin
    lane_o <= ray_table_data[3*RF_W-1:0];
    lane_inv <= ray_table_data[6*RF_W-1:3*RF_W];
    lane_tmax <= ray_state_data[KEY_W-1:0];
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_beat <= 1'b0;
      ev_beat_dropped <= 1'b0;
    end else begin
      ev_beat <= cand_tvalid & cand_tready;
      ev_beat_dropped <= a_valid & a_first & ~slot_live;
    end
  end

endmodule
