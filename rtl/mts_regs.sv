// Core registers and event counters
module mts_regs
  import mts_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ring_rst,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,

  input  logic        ev_beat,
  input  logic        ev_beat_dropped,
  input  logic [1:0]  ev_entries,
  input  logic [1:0]  ev_filtered,
  input  logic [1:0]  ev_overflow,
  input  logic        ev_setup,
  input  logic        ev_setup_dropped,
  input  logic [3:0]  ev_hit_valid,
  input  logic [3:0]  ev_hit_taken,
  input  logic [2:0]  ev_dispatched,
  input  logic [2:0]  ev_retired,
  input  logic [3:0]  ev_entry_parity,
  input  logic        ev_state_parity,
  input  logic [6:0]  slots_busy,
  input  logic [3:0]  ctx_busy
);

  localparam int COUNTERS = 14;
  localparam int INCREMENT_W = 4;

  localparam logic [31:0] ID_VALUE = 32'h4D54_5301;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(ENTRIES), 8'(SLOTS), 4'(CONTEXTS), 4'(WINDOW_DEPTH)};

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [3:0] COUNTER_PAGE = 4'h1;

  // Synchronize the ring side
  logic req_sync;
  logic ring_rst_sync;

  mts_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  mts_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst),
    .q   (ring_rst_sync)
  );

  // Detect a new ring request
  // While either side is in reset the seen toggle follows the request, so
  // that neither side replays or loses a toggle when both are running again.
  logic req_seen_q;
  logic perform;
  logic ack_pending_q;

  assign perform = (req_sync != req_seen_q) & ~rst & ~ring_rst_sync;

  always_ff @(posedge clk) begin
    if (rst || ring_rst_sync || perform) begin
      req_seen_q <= req_sync;
    end
  end

  // Acknowledge one cycle after the read data is loaded
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_pending_q <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      ack_pending_q <= perform;
      if (ack_pending_q) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // Decode the request
  logic write_control;
  logic counter_hit;
  logic [3:0] counter_select;

  assign write_control = perform & req_write & (req_addr == ADDR_CONTROL);
  assign counter_hit = (req_addr[7:4] == COUNTER_PAGE) & (req_addr[3:0] < 4'(COUNTERS));
  assign counter_select = req_addr[3:0];

  // Update control
  logic count_enable_q;
  logic clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_enable_q <= 1'b1;
      clear_q <= 1'b0;
    end else begin
      clear_q <= write_control & req_wdata[1];
      if (write_control) begin
        count_enable_q <= req_wdata[0];
      end
    end
  end

  // Register events and status
  logic       beat_q;
  logic       beat_dropped_q;
  logic [1:0] entries_q;
  logic [1:0] filtered_q;
  logic [1:0] overflow_q;
  logic       setup_q;
  logic       setup_dropped_q;
  logic [3:0] hit_valid_q;
  logic [3:0] hit_taken_q;
  logic [2:0] dispatched_q;
  logic [2:0] retired_q;
  logic [3:0] entry_parity_q;
  logic       state_parity_q;
  logic [6:0] slots_busy_q;
  logic [3:0] ctx_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= 1'b0;
      beat_dropped_q <= 1'b0;
      entries_q <= '0;
      filtered_q <= '0;
      overflow_q <= '0;
      setup_q <= 1'b0;
      setup_dropped_q <= 1'b0;
      hit_valid_q <= '0;
      hit_taken_q <= '0;
      dispatched_q <= '0;
      retired_q <= '0;
      entry_parity_q <= '0;
      state_parity_q <= 1'b0;
      slots_busy_q <= '0;
      ctx_busy_q <= '0;
    end else begin
      beat_q <= ev_beat;
      beat_dropped_q <= ev_beat_dropped;
      entries_q <= ev_entries;
      filtered_q <= ev_filtered;
      overflow_q <= ev_overflow;
      setup_q <= ev_setup;
      setup_dropped_q <= ev_setup_dropped;
      hit_valid_q <= ev_hit_valid;
      hit_taken_q <= ev_hit_taken;
      dispatched_q <= ev_dispatched;
      retired_q <= ev_retired;
      entry_parity_q <= ev_entry_parity;
      state_parity_q <= ev_state_parity;
      slots_busy_q <= slots_busy;
      ctx_busy_q <= ctx_busy;
    end
  end

  // Count events per counter
  logic [3:0] hits_taken;
  logic [3:0] hits_ignored;
  logic [COUNTERS-1:0][INCREMENT_W-1:0] increment;

  assign hits_taken = hit_valid_q & hit_taken_q;
  assign hits_ignored = hit_valid_q & ~hit_taken_q;

  always_comb begin
    increment[0] = 4'(beat_q);
    increment[1] = 4'(entries_q);
    increment[2] = 4'(filtered_q[0]) + 4'(filtered_q[1]);
    increment[3] = 4'(overflow_q);
    increment[4] = 4'(beat_dropped_q);
    increment[5] = 4'(setup_q);
    increment[6] = 4'(setup_dropped_q);
    increment[7] = 4'(hits_taken[0]) + 4'(hits_taken[1]) + 4'(hits_taken[2]) + 4'(hits_taken[3]);
    increment[8] = 4'(hits_ignored[0]) + 4'(hits_ignored[1]) + 4'(hits_ignored[2]) + 4'(hits_ignored[3]);
    increment[9] = 4'(dispatched_q);
    increment[10] = 4'(retired_q[0]);
    increment[11] = 4'(retired_q[1]);
    increment[12] = 4'(retired_q[2]);
    increment[13] = entry_parity_q + 4'(state_parity_q);
  end

  // Accumulate counters behind one clock gate each
  logic [COUNTERS-1:0][31:0] counter_q;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [31:0] count_q;

    assign counter_enable = rst | clear_q | (count_enable_q & (increment[i] != '0));

    mts_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst || clear_q) begin
        count_q <= '0;
      end else if (count_enable_q) begin
        count_q <= count_q + 32'(increment[i]);
      end
    end

    assign counter_q[i] = count_q;
  end

  // Select the addressed counter
  // Only the 14 counters are decoded, so an address past the last one selects nothing.
  logic [31:0] counter_data;

  always_comb begin
    counter_data = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_select == 4'(i)) begin
        counter_data = counter_q[i];
      end
    end
  end

  // Select read data
  logic [31:0] read_data;

  always_comb begin
    case (req_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CONFIG: read_data = CONFIG_VALUE;
      ADDR_CONTROL: read_data = {31'd0, count_enable_q};
      ADDR_STATUS: read_data = {20'd0, ctx_busy_q, 1'b0, slots_busy_q};
      default: read_data = counter_hit ? counter_data : '0;
    endcase
  end

  // Hold read data until the next request
  logic ack_clk;

  mts_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gclk        (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (perform) begin
      ack_rdata <= req_write ? '0 : read_data;
    end
  end

endmodule
