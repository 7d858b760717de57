// Ray setup, state and retire
module mts_ray_ctrl
  import mts_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           setup_valid,
  output logic                           setup_ready,
  input  logic [191:0]                   setup_data,
  output logic                           retire_valid,
  input  logic                           retire_ready,
  output logic [15:0]                    retire_data,
  output logic [SLOTS-1:0]               slot_filling,
  output logic [SLOTS-1:0][EPOCH_W-1:0]  slot_epoch,
  output logic [1:0]                     setup_pending,
  output logic [1:0][SLOT_W-1:0]         setup_pending_slot,
  input  logic                           ray_read,
  input  logic [SLOT_W-1:0]              ray_read_slot,
  output logic [255:0]                   ray_table_data,
  output logic [63:0]                    ray_state_data,
  input  logic                           complete_valid,
  input  logic [SLOT_W-1:0]              complete_slot,
  input  logic [COUNT_W-1:0]             complete_count,
  input  logic                           complete_overflow,
  input  logic [CONTEXTS-1:0]            ctx_idle,
  output logic [CONTEXTS-1:0]            take_valid,
  output logic [SLOT_W-1:0]              take_slot,
  output logic [EPOCH_W-1:0]             take_epoch,
  output logic [COUNT_W-1:0]             take_count,
  output logic                           take_overflow,
  output logic [DIST_W-1:0]              take_tmax,
  input  logic [CONTEXTS-1:0]            ret_valid,
  input  logic [CONTEXTS-1:0][15:0]      ret_data,
  output logic [CONTEXTS-1:0]            ret_accept,
  output logic                           ev_setup,
  output logic                           ev_setup_dropped,
  output logic [2:0]                     ev_retired,
  output logic                           ev_state_parity,
  output logic [6:0]                     slots_busy
);

  // Setup layout kept after the port: {tmax, inverse direction, origin, epoch, slot}
  localparam int RAY_W = 3 * RF_W;
  localparam int SETUP_W = SLOT_W + EPOCH_W + 2 * RAY_W + KEY_W;
  localparam int ORIGIN_LSB = SLOT_W + EPOCH_W;
  localparam int INV_LSB = ORIGIN_LSB + RAY_W;
  localparam int TMAX_LSB = INV_LSB + RAY_W;

  // Ray state word fields
  localparam int COUNT_LSB = 32;
  localparam int OVERFLOW_BIT = 38;
  localparam int STATUS_LSB = 39;
  localparam int EPOCH_LSB = 41;
  localparam int PARITY_LSB = 56;

  // Completion writes bytes 4 and 5 and their parity bits only
  localparam logic [63:0] COMPLETE_MASK = 64'h3000_FFFF_0000_0000;

  // Fill in the byte parity of bytes 0 to 6
  function automatic logic [63:0] with_parity(input logic [63:0] word);
    logic [63:0] result;
    result = word;
    for (int i = 0; i < 7; i++) begin
      result[PARITY_LSB+i] = ^word[8*i+:8];
    end
    return result;
  endfunction

  // Check the byte parity of bytes 0 to 6
  function automatic logic parity_error(input logic [63:0] word);
    logic error;
    error = 1'b0;
    for (int i = 0; i < 7; i++) begin
      error = error | ((^word[8*i+:8]) != word[PARITY_LSB+i]);
    end
    return error;
  endfunction

  // Slot state and epoch flops
  logic [SLOTS-1:0][1:0]         slot_state;
  logic [SLOTS-1:0][EPOCH_W-1:0] slot_epoch_q;

  // Setup port skid buffer
  logic [SETUP_W-1:0]        setup_port_data;
  logic                      setup_head_valid;
  logic                      setup_head_ready;
  logic [SETUP_W-1:0]        setup_head;
  logic [1:0]                setup_held_valid;
  logic [1:0][SETUP_W-1:0]   setup_held_data;

  assign setup_port_data = {setup_data[191:16], setup_data[7:0]};

  mts_skid #(
    .WIDTH (SETUP_W)
  ) u_setup_skid (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (setup_valid),
    .in_ready   (setup_ready),
    .in_data    (setup_port_data),
    .out_valid  (setup_head_valid),
    .out_ready  (setup_head_ready),
    .out_data   (setup_head),
    .held_valid (setup_held_valid),
    .held_data  (setup_held_data)
  );

  assign setup_pending = setup_held_valid;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      setup_pending_slot[k] = setup_held_data[k][SLOT_W-1:0];
    end
  end

  // Register the completion from the queue
  logic               complete_q;
  logic [SLOT_W-1:0]  complete_slot_q;
  logic [COUNT_W-1:0] complete_count_q;
  logic               complete_overflow_q;
  logic               complete_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_q <= 1'b0;
    end else begin
      complete_q <= complete_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (complete_valid) begin
      complete_slot_q <= complete_slot;
      complete_count_q <= complete_count;
      complete_overflow_q <= complete_overflow;
    end
  end

  // A completion for a slot that is no longer filling is ignored, so a slot never enters the FIFO twice.
  assign complete_fire = complete_q & (slot_state[complete_slot_q] == SLOT_FILLING);

  // Perform the head setup when both memory ports are free
  logic [SLOT_W-1:0]  setup_slot;
  logic [EPOCH_W-1:0] setup_epoch;
  logic               setup_go;
  logic               setup_idle;
  logic               setup_write;

  assign setup_slot = setup_head[SLOT_W-1:0];
  assign setup_epoch = setup_head[ORIGIN_LSB-1:SLOT_W];
  assign setup_head_ready = ~ray_read & ~complete_q;
  assign setup_go = setup_head_valid & setup_head_ready;
  assign setup_idle = slot_state[setup_slot] == SLOT_IDLE;
  assign setup_write = setup_go & setup_idle;

  // Ray table
  logic              table_ce;
  logic [SLOT_W-1:0] table_addr;
  logic [255:0]      table_wdata;

  assign table_ce = ray_read | setup_write;
  assign table_addr = ray_read ? ray_read_slot : setup_slot;
  assign table_wdata = {{(256 - 2 * RAY_W){1'b0}}, setup_head[TMAX_LSB-1:ORIGIN_LSB]};

  mts_sram_64x256 u_ray_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (setup_write),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (ray_table_data)
  );

  // Ray state words
  logic [63:0] setup_word;
  logic [63:0] complete_word;

  always_comb begin
    setup_word = '0;
    setup_word[KEY_W-1:0] = setup_head[SETUP_W-1:TMAX_LSB];
    setup_word[STATUS_LSB+:2] = SLOT_FILLING;
    setup_word[EPOCH_LSB+:EPOCH_W] = setup_epoch;
    setup_word = with_parity(setup_word);
  end

  always_comb begin
    complete_word = '0;
    complete_word[COUNT_LSB+:COUNT_W] = complete_count_q;
    complete_word[OVERFLOW_BIT] = complete_overflow_q;
    complete_word[STATUS_LSB+:2] = SLOT_SORTING;
    complete_word[EPOCH_LSB+:EPOCH_W] = slot_epoch_q[complete_slot_q];
    complete_word = with_parity(complete_word);
  end

  // Ray state, with first-beat reads ahead of take reads and completions ahead of setups
  logic              take_go;
  logic [SLOT_W-1:0] fifo_head;
  logic              state_read;
  logic [SLOT_W-1:0] state_read_addr;
  logic              state_write;
  logic [SLOT_W-1:0] state_write_addr;
  logic [63:0]       state_write_data;
  logic [63:0]       state_write_mask;

  assign state_read = ray_read | take_go;
  assign state_read_addr = ray_read ? ray_read_slot : fifo_head;
  assign state_write = complete_fire | setup_write;
  assign state_write_addr = complete_fire ? complete_slot_q : setup_slot;
  assign state_write_data = complete_fire ? complete_word : setup_word;
  assign state_write_mask = complete_fire ? COMPLETE_MASK : '1;

  mts_regfile_64x64 u_ray_state (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (state_read),
    .read_addr  (state_read_addr),
    .read_data  (ray_state_data),
    .write      (state_write),
    .write_addr (state_write_addr),
    .write_data (state_write_data),
    .write_mask (state_write_mask)
  );

  // Retire output register
  logic [1:0]          retire_next;
  logic [1:0]          retire_pick;
  logic                retire_any;
  logic                retire_load;
  logic                retire_fire;
  logic [SLOT_W-1:0]   retire_slot;
  logic                retire_busy;
  logic                retire_valid_q;
  logic [15:0]         retire_data_q;

  assign retire_load = ~retire_valid_q | retire_ready;
  assign retire_fire = retire_valid_q & retire_ready;
  assign retire_slot = retire_data_q[SLOT_W-1:0];
  assign retire_busy = slot_state[retire_slot] != SLOT_IDLE;
  assign retire_any = |ret_valid;

  // Pick the next retiring context round-robin
  always_comb begin
    retire_pick = retire_next;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (ret_valid[2'(retire_next + 2'(i))]) begin
        retire_pick = 2'(retire_next + 2'(i));
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      ret_accept[c] = ~rst & retire_load & ret_valid[c] & (retire_pick == 2'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid_q <= 1'b0;
      retire_next <= 2'd0;
    end else if (retire_load) begin
      retire_valid_q <= retire_any;
      if (retire_any) begin
        retire_next <= retire_pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_load & retire_any) begin
      retire_data_q <= ret_data[retire_pick];
    end
  end

  // Hide the held retire in the first reset cycle, before retire_valid_q clears
  assign retire_valid = retire_valid_q & ~rst;
  assign retire_data = retire_data_q;

  // Update the slot flops on setup, completion and retire
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state <= '0;
      slot_epoch_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (setup_write && (setup_slot == SLOT_W'(s))) begin
          slot_state[s] <= SLOT_FILLING;
          slot_epoch_q[s] <= setup_epoch;
        end
        if (complete_fire && (complete_slot_q == SLOT_W'(s))) begin
          slot_state[s] <= SLOT_SORTING;
        end
        if (retire_fire && (retire_slot == SLOT_W'(s))) begin
          slot_state[s] <= SLOT_IDLE;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_filling[s] = slot_state[s] == SLOT_FILLING;
    end
  end

  assign slot_epoch = slot_epoch_q;

  // Count busy slots on each change of idle
  logic [6:0] slots_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_busy_q <= 7'd0;
    end else begin
      slots_busy_q <= slots_busy_q + 7'(setup_write) - 7'(retire_fire & retire_busy);
    end
  end

  assign slots_busy = slots_busy_q;

  // Complete FIFO
  logic [SLOTS-1:0][SLOT_W-1:0] fifo_slot;
  logic [SLOT_W:0]              fifo_write_ptr;
  logic [SLOT_W:0]              fifo_read_ptr;
  logic                         fifo_empty;

  assign fifo_empty = fifo_write_ptr == fifo_read_ptr;
  assign fifo_head = fifo_slot[fifo_read_ptr[SLOT_W-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
    end else begin
      if (complete_fire) begin
        fifo_write_ptr <= fifo_write_ptr + 1'b1;
      end
      if (take_go) begin
        fifo_read_ptr <= fifo_read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete_fire) begin
      fifo_slot[fifo_write_ptr[SLOT_W-1:0]] <= complete_slot_q;
    end
  end

  // Pick the lowest idle context that no take in flight is bound for
  // A context's idle flag falls only after its take_valid, so the context stays masked from the read until the cycle after take_valid.
  logic [CONTEXTS-1:0] read_context;
  logic [CONTEXTS-1:0] take_valid_q;
  logic [CONTEXTS-1:0] taken_q;
  logic [CONTEXTS-1:0] take_free;
  logic [CONTEXTS-1:0] take_pick;

  assign take_free = ctx_idle & ~read_context & ~take_valid_q & ~taken_q;

  always_comb begin
    take_pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (take_free[c]) begin
        take_pick = '0;
        take_pick[c] = 1'b1;
      end
    end
  end

  assign take_go = ~fifo_empty & (|take_free) & ~ray_read;

  // Read the ray state for the take
  logic              read_take;
  logic [SLOT_W-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_take <= 1'b0;
      read_context <= '0;
      take_valid_q <= '0;
      taken_q <= '0;
      ev_state_parity <= 1'b0;
    end else begin
      read_take <= take_go;
      read_context <= take_go ? take_pick : '0;
      take_valid_q <= read_context;
      taken_q <= take_valid_q;
      ev_state_parity <= read_take & parity_error(ray_state_data);
    end
  end

  always_ff @(posedge clk) begin
    if (take_go) begin
      read_slot <= fifo_head;
    end
  end

  // Register the take for the contexts
  logic clk_take;

  mts_clock_gate u_gate_take (
    .clk         (clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gclk        (clk_take)
  );

  always_ff @(posedge clk_take) begin
    take_slot <= read_slot;
    take_epoch <= ray_state_data[EPOCH_LSB+:EPOCH_W];
    take_count <= ray_state_data[COUNT_LSB+:COUNT_W];
    take_overflow <= ray_state_data[OVERFLOW_BIT];
    take_tmax <= ray_state_data[KEY_W-1:KEY_W-DIST_W];
  end

  assign take_valid = take_valid_q;

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_setup <= 1'b0;
      ev_setup_dropped <= 1'b0;
      ev_retired <= 3'b000;
    end else begin
      ev_setup <= setup_write;
      ev_setup_dropped <= setup_go & ~setup_idle;
      ev_retired[REASON_EXHAUSTED] <= retire_fire & (retire_data_q[15:14] == REASON_EXHAUSTED);
      ev_retired[REASON_ABORTED] <= retire_fire & (retire_data_q[15:14] == REASON_ABORTED);
      ev_retired[REASON_OVERFLOWED] <= retire_fire & (retire_data_q[15:14] == REASON_OVERFLOWED);
    end
  end

endmodule
