// Micro-triangle sorter
module mts_sorter
  import mts_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         clk_test,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic         cand_tvalid,
  output logic         cand_tready,
  input  logic [255:0] cand_tdata,
  input  logic         cand_tlast,

  input  logic         setup_valid,
  output logic         setup_ready,
  input  logic [191:0] setup_data,

  output logic         retire_valid,
  input  logic         retire_ready,
  output logic [15:0]  retire_data,

  output logic         isect0_valid,
  input  logic         isect0_ready,
  output logic [95:0]  isect0_data,
  output logic         isect1_valid,
  input  logic         isect1_ready,
  output logic [95:0]  isect1_data,
  output logic         isect2_valid,
  input  logic         isect2_ready,
  output logic [95:0]  isect2_data,
  output logic         isect3_valid,
  input  logic         isect3_ready,
  output logic [95:0]  isect3_data,

  input  logic         hit0_valid,
  input  logic [63:0]  hit0_data,
  input  logic         hit1_valid,
  input  logic [63:0]  hit1_data,
  input  logic         hit2_valid,
  input  logic [63:0]  hit2_data,
  input  logic         hit3_valid,
  input  logic [63:0]  hit3_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic [1:0]   scan_phase
);

  // Clocks and resets
  logic [3:0] clk_group;
  logic       clk_ring_tree;
  logic       core_rst;
  logic       ring_rst;

  mts_clock_reset u_clock (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .clk_test      (clk_test),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_group     (clk_group),
    .clk_ring_tree (clk_ring_tree),
    .core_rst      (core_rst),
    .ring_rst      (ring_rst),
    .scan_phase    (scan_phase)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Slot state, setup and retire
  logic [SLOTS-1:0]                slot_filling;
  logic [SLOTS-1:0][EPOCH_W-1:0]   slot_epoch;
  logic [1:0]                      setup_pending;
  logic [1:0][SLOT_W-1:0]          setup_pending_slot;
  logic                            ray_read;
  logic [SLOT_W-1:0]               ray_read_slot;
  logic [255:0]                    ray_table_data;
  logic [63:0]                     ray_state_data;
  logic                            complete_valid;
  logic [SLOT_W-1:0]               complete_slot;
  logic [COUNT_W-1:0]              complete_count;
  logic                            complete_overflow;
  logic [CONTEXTS-1:0]             ctx_idle;
  logic [CONTEXTS-1:0]             ctx_busy;
  logic [CONTEXTS-1:0]             take_valid;
  logic [SLOT_W-1:0]               take_slot;
  logic [EPOCH_W-1:0]              take_epoch;
  logic [COUNT_W-1:0]              take_count;
  logic                            take_overflow;
  logic [DIST_W-1:0]               take_tmax;
  logic [CONTEXTS-1:0]             ret_valid;
  logic [CONTEXTS-1:0][15:0]       ret_data;
  logic [CONTEXTS-1:0]             ret_accept;
  logic                            ev_setup;
  logic                            ev_setup_dropped;
  logic [2:0]                      ev_retired;
  logic                            ev_state_parity;
  logic [6:0]                      slots_busy;

  mts_ray_ctrl u_ray (
    .clk                (clk_group[3]),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .setup_valid        (setup_valid),
    .setup_ready        (setup_ready),
    .setup_data         (setup_data),
    .retire_valid       (retire_valid),
    .retire_ready       (retire_ready),
    .retire_data        (retire_data),
    .slot_filling       (slot_filling),
    .slot_epoch         (slot_epoch),
    .setup_pending      (setup_pending),
    .setup_pending_slot (setup_pending_slot),
    .ray_read           (ray_read),
    .ray_read_slot      (ray_read_slot),
    .ray_table_data     (ray_table_data),
    .ray_state_data     (ray_state_data),
    .complete_valid     (complete_valid),
    .complete_slot      (complete_slot),
    .complete_count     (complete_count),
    .complete_overflow  (complete_overflow),
    .ctx_idle           (ctx_idle),
    .take_valid         (take_valid),
    .take_slot          (take_slot),
    .take_epoch         (take_epoch),
    .take_count         (take_count),
    .take_overflow      (take_overflow),
    .take_tmax          (take_tmax),
    .ret_valid          (ret_valid),
    .ret_data           (ret_data),
    .ret_accept         (ret_accept),
    .ev_setup           (ev_setup),
    .ev_setup_dropped   (ev_setup_dropped),
    .ev_retired         (ev_retired),
    .ev_state_parity    (ev_state_parity),
    .slots_busy         (slots_busy)
  );

  // Gather
  logic                       lane_valid;
  logic [1:0]                 lane_box_valid;
  logic [1:0][BOX_W-1:0]      lane_box;
  logic [15:0]                lane_subtri;
  logic [7:0]                 lane_scale;
  logic [3*RF_W-1:0]          lane_s;
  logic [3*RF_W-1:0]          lane_o;
  logic [3*RF_W-1:0]          lane_inv;
  logic [KEY_W-1:0]           lane_tmax;
  logic [TAG_W-1:0]           lane_tag;
  logic                       ev_beat;
  logic                       ev_beat_dropped;

  mts_gather u_gather (
    .clk                (clk_group[0]),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .cand_tvalid        (cand_tvalid),
    .cand_tready        (cand_tready),
    .cand_tdata         (cand_tdata),
    .cand_tlast         (cand_tlast),
    .slot_filling       (slot_filling),
    .slot_epoch         (slot_epoch),
    .setup_pending      (setup_pending),
    .setup_pending_slot (setup_pending_slot),
    .ray_read           (ray_read),
    .ray_read_slot      (ray_read_slot),
    .ray_table_data     (ray_table_data),
    .ray_state_data     (ray_state_data),
    .lane_valid         (lane_valid),
    .lane_box_valid     (lane_box_valid),
    .lane_box           (lane_box),
    .lane_subtri        (lane_subtri),
    .lane_scale         (lane_scale),
    .lane_s             (lane_s),
    .lane_o             (lane_o),
    .lane_inv           (lane_inv),
    .lane_tmax          (lane_tmax),
    .lane_tag           (lane_tag),
    .ev_beat            (ev_beat),
    .ev_beat_dropped    (ev_beat_dropped)
  );

  // Slope stage shared by both lanes
  logic [2:0][7:0]  align_exponent_a;
  logic [2:0][7:0]  align_exponent_b;
  logic [2:0]       align_zero;
  logic [2:0][31:0] product;
  logic [2:0]       product_negative;
  logic [2:0]       product_zero;
  logic [23:0]      limit;
  logic [15:0]      entry_subtri;

  mts_slope u_slope (
    .clk              (clk_group[0]),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .in_valid         (lane_valid),
    .in_subtri        (lane_subtri),
    .in_s             (lane_s),
    .in_o             (lane_o),
    .in_inv           (lane_inv),
    .in_tmax          (lane_tmax),
    .align_exponent_a (align_exponent_a),
    .align_exponent_b (align_exponent_b),
    .align_zero       (align_zero),
    .product          (product),
    .product_negative (product_negative),
    .product_zero     (product_zero),
    .limit            (limit),
    .subtri           (entry_subtri)
  );

  // Entry lanes
  logic [1:0]                 entry_valid;
  logic [1:0]                 entry_keep;
  logic [1:0]                 entry_filtered;
  logic [1:0][SORT_KEY_W-1:0] entry_key;
  logic [1:0][7:0]            entry_box_id;
  logic [1:0][HANDLE_W-1:0]   entry_handle;
  logic [1:0][TAG_W-1:0]      entry_tag;

  mts_lane u_lane0 (
    .clk              (clk_group[0]),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .in_valid         (lane_valid),
    .in_box_valid     (lane_box_valid[0]),
    .in_box           (lane_box[0]),
    .in_scale         (lane_scale),
    .in_inv           (lane_inv),
    .in_tag           (lane_tag),
    .align_exponent_a (align_exponent_a),
    .align_exponent_b (align_exponent_b),
    .align_zero       (align_zero),
    .product          (product),
    .product_negative (product_negative),
    .product_zero     (product_zero),
    .limit            (limit),
    .out_valid        (entry_valid[0]),
    .out_keep         (entry_keep[0]),
    .out_filtered     (entry_filtered[0]),
    .out_key          (entry_key[0]),
    .out_box_id       (entry_box_id[0]),
    .out_tag          (entry_tag[0])
  );

  mts_lane u_lane1 (
    .clk              (clk_group[1]),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .in_valid         (lane_valid),
    .in_box_valid     (lane_box_valid[1]),
    .in_box           (lane_box[1]),
    .in_scale         (lane_scale),
    .in_inv           (lane_inv),
    .in_tag           (lane_tag),
    .align_exponent_a (align_exponent_a),
    .align_exponent_b (align_exponent_b),
    .align_zero       (align_zero),
    .product          (product),
    .product_negative (product_negative),
    .product_zero     (product_zero),
    .limit            (limit),
    .out_valid        (entry_valid[1]),
    .out_keep         (entry_keep[1]),
    .out_filtered     (entry_filtered[1]),
    .out_key          (entry_key[1]),
    .out_box_id       (entry_box_id[1]),
    .out_tag          (entry_tag[1])
  );

  // Form each entry's handle from the subtriangle header and the box number
  assign entry_handle[0] = {entry_subtri, entry_box_id[0]};
  assign entry_handle[1] = {entry_subtri, entry_box_id[1]};

  // Queue store
  logic [CONTEXTS-1:0][ENTRIES-1:0]            read_want;
  logic [CONTEXTS-1:0][SLOT_W-1:0]             read_slot;
  logic [CONTEXTS-1:0][1:0]                    grant;
  logic [CONTEXTS-1:0][1:0][INDEX_W-1:0]       grant_index;
  logic [CONTEXTS-1:0][1:0]                    rd_valid;
  logic [CONTEXTS-1:0][1:0][INDEX_W-1:0]       rd_index;
  logic [CONTEXTS-1:0][1:0][SORT_KEY_W-1:0]    rd_key;
  logic [CONTEXTS-1:0][1:0][HANDLE_W-1:0]      rd_handle;
  logic [1:0]                                  ev_entries;
  logic [1:0]                                  ev_overflow;
  logic [3:0]                                  ev_entry_parity;

  mts_queue u_queue (
    .clk               (clk_group[1]),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .in_valid          (entry_valid[0]),
    .in_tag            (entry_tag[0]),
    .in_keep           (entry_keep),
    .in_key            (entry_key),
    .in_handle         (entry_handle),
    .complete_valid    (complete_valid),
    .complete_slot     (complete_slot),
    .complete_count    (complete_count),
    .complete_overflow (complete_overflow),
    .read_want         (read_want),
    .read_slot         (read_slot),
    .grant             (grant),
    .grant_index       (grant_index),
    .rd_valid          (rd_valid),
    .rd_index          (rd_index),
    .rd_key            (rd_key),
    .rd_handle         (rd_handle),
    .ev_entries        (ev_entries),
    .ev_overflow       (ev_overflow),
    .ev_parity         (ev_entry_parity)
  );

  // Dispatch and east-edge hit registers
  logic [CONTEXTS-1:0]                 emit_valid;
  logic [CONTEXTS-1:0][EMIT_W-1:0]    emit_data;
  logic [CONTEXTS-1:0]                 emit_accept;
  logic [PORTS-1:0]                    hit_valid;
  logic [PORTS-1:0][SLOT_W-1:0]        hit_slot;
  logic [PORTS-1:0][EPOCH_W-1:0]       hit_epoch;
  logic [PORTS-1:0][DIST_W-1:0]        hit_dist;
  logic [PORTS-1:0][PORTS-1:0]         hit_first;
  logic [CONTEXTS-1:0][PORTS-1:0]      hit_match;
  logic [PORTS-1:0]                    hit_taken;
  logic [PORTS-1:0]                    isect_valid;
  logic [PORTS-1:0]                    isect_ready;
  logic [PORTS-1:0][95:0]              isect_data;
  logic [2:0]                          ev_dispatched;

  assign isect_ready = {isect3_ready, isect2_ready, isect1_ready, isect0_ready};
  assign {isect3_valid, isect2_valid, isect1_valid, isect0_valid} = isect_valid;
  assign isect0_data = isect_data[0];
  assign isect1_data = isect_data[1];
  assign isect2_data = isect_data[2];
  assign isect3_data = isect_data[3];

  mts_dispatch u_dispatch (
    .clk           (clk_group[3]),
    .rst           (core_rst),
    .emit_valid    (emit_valid),
    .emit_data     (emit_data),
    .emit_accept   (emit_accept),
    .isect_valid   (isect_valid),
    .isect_ready   (isect_ready),
    .isect_data    (isect_data),
    .hit_in_valid  ({hit3_valid, hit2_valid, hit1_valid, hit0_valid}),
    .hit_in_data   ({hit3_data, hit2_data, hit1_data, hit0_data}),
    .hit_valid     (hit_valid),
    .hit_slot      (hit_slot),
    .hit_epoch     (hit_epoch),
    .hit_dist      (hit_dist),
    .hit_first     (hit_first),
    .ev_dispatched (ev_dispatched)
  );

  // Sorting contexts
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    mts_context #(
      .WINDOW_DEPTH (WINDOW_DEPTH),
      .CONTEXT      (c)
    ) u_context (
      .clk           (clk_group[2 + c / 2]),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .idle          (ctx_idle[c]),
      .busy          (ctx_busy[c]),
      .take_valid    (take_valid[c]),
      .take_slot     (take_slot),
      .take_epoch    (take_epoch),
      .take_count    (take_count),
      .take_overflow (take_overflow),
      .take_tmax     (take_tmax),
      .read_want     (read_want[c]),
      .read_slot     (read_slot[c]),
      .grant         (grant[c]),
      .grant_index   (grant_index[c]),
      .rd_valid      (rd_valid[c]),
      .rd_index      (rd_index[c]),
      .rd_key        (rd_key[c]),
      .rd_handle     (rd_handle[c]),
      .hit_valid     (hit_valid),
      .hit_slot      (hit_slot),
      .hit_epoch     (hit_epoch),
      .hit_dist      (hit_dist),
      .hit_first     (hit_first),
      .hit_match     (hit_match[c]),
      .emit_valid    (emit_valid[c]),
      .emit_data     (emit_data[c]),
      .emit_accept   (emit_accept[c]),
      .ret_valid     (ret_valid[c]),
      .ret_data      (ret_data[c]),
      .ret_accept    (ret_accept[c])
    );
  end

  assign hit_taken = hit_match[0] | hit_match[1] | hit_match[2] | hit_match[3];

  // Registers and event counters
  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;

  mts_regs #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_regs (
    .clk              (clk_group[3]),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .ring_rst         (ring_rst),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .ack_rdata        (ack_rdata),
    .ev_beat          (ev_beat),
    .ev_beat_dropped  (ev_beat_dropped),
    .ev_entries       (ev_entries),
    .ev_filtered      (entry_filtered & entry_valid),
    .ev_overflow      (ev_overflow),
    .ev_setup         (ev_setup),
    .ev_setup_dropped (ev_setup_dropped),
    .ev_hit_valid     (hit_valid),
    .ev_hit_taken     (hit_taken),
    .ev_dispatched    (ev_dispatched),
    .ev_retired       (ev_retired),
    .ev_entry_parity  (ev_entry_parity),
    .ev_state_parity  (ev_state_parity),
    .slots_busy       (slots_busy),
    .ctx_busy         (ctx_busy)
  );

  // Register ring client
  mts_ring_client u_ring (
    .clk            (clk_ring_tree),
    .rst            (ring_rst),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata)
  );

endmodule
