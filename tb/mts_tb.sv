// Sorter testbench
module mts_tb;
  import mts_model_pkg::*;

  // Ports of the sorter
  logic clk_core;
  logic clk_ring;
  logic clk_test;
  logic rst_core_n;
  logic rst_ring_n;
  logic cand_tvalid;
  logic cand_tready;
  logic [255:0] cand_tdata;
  logic cand_tlast;
  logic setup_valid;
  logic setup_ready;
  logic [191:0] setup_data;
  logic retire_valid;
  logic retire_ready;
  logic [15:0] retire_data;
  logic [3:0] isect_valid;
  logic [3:0] isect_ready;
  logic [95:0] isect_data[PORTS];
  logic [3:0] hit_valid;
  logic [63:0] hit_data[PORTS];
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [1:0] scan_phase;

  mts_sorter dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .clk_test      (clk_test),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .cand_tvalid   (cand_tvalid),
    .cand_tready   (cand_tready),
    .cand_tdata    (cand_tdata),
    .cand_tlast    (cand_tlast),
    .setup_valid   (setup_valid),
    .setup_ready   (setup_ready),
    .setup_data    (setup_data),
    .retire_valid  (retire_valid),
    .retire_ready  (retire_ready),
    .retire_data   (retire_data),
    .isect0_valid  (isect_valid[0]),
    .isect0_ready  (isect_ready[0]),
    .isect0_data   (isect_data[0]),
    .isect1_valid  (isect_valid[1]),
    .isect1_ready  (isect_ready[1]),
    .isect1_data   (isect_data[1]),
    .isect2_valid  (isect_valid[2]),
    .isect2_ready  (isect_ready[2]),
    .isect2_data   (isect_data[2]),
    .isect3_valid  (isect_valid[3]),
    .isect3_ready  (isect_ready[3]),
    .isect3_data   (isect_data[3]),
    .hit0_valid    (hit_valid[0]),
    .hit0_data     (hit_data[0]),
    .hit1_valid    (hit_valid[1]),
    .hit1_data     (hit_data[1]),
    .hit2_valid    (hit_valid[2]),
    .hit2_data     (hit_data[2]),
    .hit3_valid    (hit_valid[3]),
    .hit3_data     (hit_data[3]),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase)
  );

  // Bench settings
  localparam realtime CORE_SKEW = 0.15;
  localparam realtime RING_SKEW = 2.0;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime TEST_PERIOD = 2.5;
  localparam int RESET_GRACE = 5;
  localparam int READY_LIMIT = 5;
  localparam int CONTEXTS = 4;

  mts_model model;
  mts_random rng;
  string test_name;
  int seed;
  realtime core_period;
  realtime core_high;
  int cycle;
  int ring_cycle;
  event edge_done;
  event ring_edge_done;

  // Candidate and setup queues
  typedef struct {
    logic [255:0] data;
    bit last;
    int wait_setup;
  } beat_t;
  typedef struct {
    logic [191:0] data;
    int not_before;
  } setup_t;
  beat_t beat_queue[$];
  setup_t setup_queue[$];
  int setup_sequence;
  int setups_transferred;

  // Hits waiting for their port
  typedef struct {
    logic [63:0] data;
    int port;
    int not_before;
    int pair;
  } hit_t;
  hit_t hit_queue[$];
  hit_t hit_on_port[PORTS];

  // Candidates held by the intersectors
  typedef struct {
    int release_cycle;
    int port;
    int pair;
    bit hit;
    logic [63:0] data;
  } held_t;
  held_t held[$];
  int outstanding[256];
  int dispatch_counter;

  // Port policies
  int cand_valid_percent;
  int setup_valid_percent;
  int retire_ready_percent;
  int isect_ready_percent;
  logic [3:0] isect_block;
  bit retire_block;
  int force_ready_until;
  bit scramble_fields;
  int hit_one_in;
  int hit_delay_low;
  int hit_delay_high;
  int hit_spread;
  int hit_below_percent;

  // Slot use by the bench
  bit slot_busy[SLOTS];
  int next_epoch[SLOTS];

  // Feeder of random rays
  int feed_rays;
  int feed_style;
  int feed_size_mode;
  int feed_lookahead;

  // Sampled port state
  bit cand_fire;
  bit setup_fire;
  bit retire_fire;
  bit [3:0] isect_fire;
  bit [3:0] previous_valid;
  bit [3:0] previous_fire;
  logic [95:0] previous_data[PORTS];
  bit previous_retire_valid;
  bit previous_retire_fire;
  logic [15:0] previous_retire_data;
  bit previous_reset_high;
  int ready_low_cycle;
  int reset_low_edges;
  int release_edges;
  bit seen_cand_ready;
  bit seen_setup_ready;
  bit check_release;

  // Workload measurement
  bit window_open;
  int window_beats;
  int window_cycles;
  int window_starved;
  int context_dispatches[4];
  int run_start_cycle;
  bit all_four[$];
  realtime all_four_time[$];

  // Early retire after a hit nearer than an offered entry
  localparam int ABORT_LIMIT = 4;
  bit abort_due[int];
  int abort_hit[int];
  int abort_retires[int];
  int retires_seen;
  int aborts_checked;
  int abort_latest;
  int retire_low_cycle;
  bit assertions_on;

  // Dispatch arbitration as seen at the ports
  // Ports that were free at the last edge (no offer, or an offer that transferred) show what was loaded into them
  // at that edge. arbitration_loads counts loading cycles by pointer and set of contexts loaded, and
  // arbitration_full counts those in which every free port was loaded while another port still held its offer.
  int arbitration_pointer;
  bit [3:0] free_last;
  int arbitration_cycles;
  int arbitration_loads[4][16];
  int arbitration_full[4][4];

  // Ring monitor
  typedef struct {
    logic [7:0] data;
    int cycle;
  } ring_byte_t;
  ring_byte_t ring_rx[$];
  bit ring_busy;
  int ring_low_edges;
  int ring_accesses;
  bit ring_lost_allowed;
  bit ring_abort;
  bit ring_trace;
  bit core_trace;
  int ring_release_wait;
  bit core_live;
  int test_low_edges;
  bit ring_live;

  // Clocks
  initial begin
    real period;
    period = 1.111;
    void'($value$plusargs("period_ns=%f", period));
    core_period = period;

    // Round the high phase to the picosecond so that the two phases add up to the period
    core_high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    clk_core = 0;
    forever begin
      #(core_period - core_high);
      clk_core = 1;
      #(core_high);
      clk_core = 0;
    end
  end

  initial begin
    clk_ring = 0;
    #3.7;
    forever begin
      clk_ring = 1;
      #(RING_PERIOD / 2.0);
      clk_ring = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    clk_test = 0;
    #0.4;
    forever begin
      clk_test = 1;
      #(TEST_PERIOD / 2.0);
      clk_test = 0;
      #(TEST_PERIOD / 2.0);
    end
  end

  // Helpers

  function automatic int pair_of(int slot, int epoch);
    return slot * 4 + epoch;
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // F32 pattern of a non-negative value numerator x 2^-shift
  function automatic logic [31:0] f32_fixed(int numerator, int shift);
    int top;
    logic [31:0] value;
    if (numerator == 0) return 32'd0;
    top = 31;
    while (!numerator[top]) top--;
    value = 32'(numerator);
    if (top <= 23) value = value << (23 - top);
    else value = value >> (top - 23);
    return {1'b0, 8'(127 + top - shift), value[22:0]};
  endfunction

  // Random RF24 with the given exponent range
  function automatic rf24_t random_rf24(int low, int high, bit allow_negative);
    return {allow_negative && rng.chance(50), 8'(rng.range(low, high)), 15'(rng.next())};
  endfunction

  // Random RF24 biased toward the format's corners
  function automatic rf24_t corner_rf24();
    logic [7:0] e;
    logic [14:0] f;
    case (rng.range(0, 9))
      0: e = 8'd0;
      1: e = 8'd1;
      2: e = 8'd255;
      3: e = 8'd254;
      4: e = 8'(rng.range(1, 20));
      5: e = 8'(rng.range(235, 255));
      default: e = 8'(rng.range(110, 145));
    endcase
    case (rng.range(0, 4))
      0: f = 15'd0;
      1: f = 15'h7FFF;
      default: f = 15'(rng.next());
    endcase
    return {rng.chance(50), e, f};
  endfunction

  // Slot allocation obeying the slot and epoch reuse rule
  function automatic bit allocate(output int slot, output int epoch);
    int start;
    int s;
    start = rng.range(0, SLOTS - 1);
    for (int i = 0; i < SLOTS; i++) begin
      s = (start + i) % SLOTS;
      if (!slot_busy[s] && outstanding[pair_of(s, next_epoch[s])] == 0) begin
        slot = s;
        epoch = next_epoch[s];
        next_epoch[s] = (next_epoch[s] + 1) % 4;
        slot_busy[s] = 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int push_setup(logic [191:0] data, int not_before = 0);
    setup_t item;
    if (scramble_fields) data[15:8] = 8'(rng.next());
    item.data = data;
    item.not_before = not_before;
    setup_queue.push_back(item);
    setup_sequence++;
    return setup_sequence - 1;
  endfunction

  function automatic void push_beat(logic [255:0] data, bit last, int wait_setup, bit first = 1);
    beat_t item;
    if (scramble_fields) begin
      data[15:10] = 6'(rng.next());
      data[47:40] = 8'(rng.next());
      data[255:232] = 24'(rng.next());
      if (!data[8]) data[175:120] = 56'(rng.bits64());
      if (!data[9]) data[231:176] = 56'(rng.bits64());
      if (!first) data[7:0] = 8'(rng.next());
    end
    item.data = data;
    item.last = last;
    item.wait_setup = wait_setup;
    beat_queue.push_back(item);
  endfunction

  function automatic void push_hit(int port, int slot, int epoch, logic [31:0] distance, int delay = 0);
    hit_t item;
    item.data = make_hit(slot, epoch, 24'(rng.next()), distance);
    item.port = port;
    item.not_before = cycle + delay;
    item.pair = -1;
    hit_queue.push_back(item);
  endfunction

  // Random ray geometry
  function automatic logic [191:0] random_setup(int slot, int epoch, int style, logic [31:0] tmax);
    logic [71:0] origin;
    logic [71:0] inverse;
    for (int a = 0; a < 3; a++) begin
      if (style == 1) begin
        origin[24*a +: 24] = corner_rf24();
        inverse[24*a +: 24] = corner_rf24();
      end else begin
        origin[24*a +: 24] = random_rf24(124, 133, 1);
        inverse[24*a +: 24] = rng.chance(3) ? {rng.chance(50), 8'd0, 15'(rng.next())} : random_rf24(122, 131, 1);
      end
    end
    return make_setup(slot, epoch, origin, inverse, tmax);
  endfunction

  function automatic logic [31:0] random_tmax(int style);
    if (style == 1) begin
      case (rng.range(0, 5))
        0: return 32'hFFFFFFFF;
        1: return 32'h80000000;
        2: return 32'd0;
        default: return {1'b0, 8'(rng.range(100, 255)), 23'(rng.next())};
      endcase
    end
    if (rng.chance(80)) return 32'h7F800000;
    return {1'b0, 8'(rng.range(126, 136)), 23'(rng.next())};
  endfunction

  // Queue one ray of n random candidates; boxes_first is the box count of the first beat pattern
  function automatic void push_random_ray(int slot, int epoch, int candidates, int style, bit sparse);
    logic [191:0] setup;
    logic [71:0] sub_origin;
    logic [55:0] box[2];
    bit valid[2];
    int left;
    int setup_number;
    int scale;
    bit first;
    logic [7:0] qmin;
    setup = random_setup(slot, epoch, style, random_tmax(style));
    setup_number = push_setup(setup);
    left = candidates;
    first = 1;
    do begin
      for (int a = 0; a < 3; a++) begin
        if (style == 1) sub_origin[24*a +: 24] = rng.chance(50) ? corner_rf24() : setup[16 + 24*a +: 24];
        else sub_origin[24*a +: 24] = rf24_add(setup[16 + 24*a +: 24], random_rf24(118, 131, 1), 0);
      end
      scale = (style == 1) ? rng.range(0, 255) : rng.range(117, 124);
      for (int b = 0; b < 2; b++) begin
        valid[b] = 0;
        if (left > 0 && !(sparse && rng.chance(25))) begin
          valid[b] = 1;
          left--;
        end
        box[b] = 56'(rng.bits64());
        if (style != 1) begin
          for (int a = 0; a < 3; a++) begin
            qmin = 8'(rng.range(0, 200));
            box[b][8 + 8*a +: 8] = qmin;
            box[b][32 + 8*a +: 8] = qmin + 8'(rng.range(0, 55));
          end
        end
      end
      push_beat(make_beat(slot, epoch, valid[0], valid[1], 16'(rng.next()), 8'(scale), sub_origin, box[0], box[1]),
                left == 0, first ? setup_number : -1, first);
      first = 0;
    end while (left > 0);
  endfunction

  // Queue one ray whose keys are the given integers, in index order
  function automatic int push_key_ray(int slot, int epoch, int keys[$], logic [31:0] tmax, int setup_delay = 0,
                                      bit hold_last = 0);
    logic [191:0] setup;
    logic [55:0] box[2];
    bit valid[2];
    int setup_number;
    int position;
    bit first;
    setup = make_setup(slot, epoch, 72'd0, {24'h3F8000, 24'h3F8000, 24'h3F8000}, tmax);
    setup_number = push_setup(setup, cycle + setup_delay);
    position = 0;
    first = 1;
    do begin
      for (int b = 0; b < 2; b++) begin
        valid[b] = position < keys.size();
        box[b] = make_box(8'(rng.next()), valid[b] ? 8'(keys[position]) : 8'd0, 8'd0, 8'd0, 8'd255, 8'd255,
                          8'd255);
        if (valid[b]) position++;
      end
      if (!(hold_last && position >= keys.size())) begin
        push_beat(make_beat(slot, epoch, valid[0], valid[1], 16'(rng.next()), 8'd127, 72'd0, box[0], box[1]),
                  position >= keys.size(), first ? setup_number : -1, first);
      end
      first = 0;
    end while (position < keys.size());
    return setup_number;
  endfunction

  // Beats of a ray whose keys are the given integers, with no setup of their own
  function automatic void push_key_beats(int slot, int epoch, int keys[$]);
    logic [55:0] box[2];
    bit valid[2];
    int position;
    position = 0;
    do begin
      for (int b = 0; b < 2; b++) begin
        valid[b] = position < keys.size();
        box[b] = make_box(8'(rng.next()), valid[b] ? 8'(keys[position]) : 8'd0, 8'd0, 8'd0, 8'd255, 8'd255,
                          8'd255);
        if (valid[b]) position++;
      end
      push_beat(make_beat(slot, epoch, valid[0], valid[1], 16'(rng.next()), 8'd127, 72'd0, box[0], box[1]),
                position >= keys.size(), -1, position <= 2);
    end while (position < keys.size());
  endfunction

  // Last beat of a ray held back by push_key_ray
  function automatic void push_last_keys(int slot, int epoch, int keys[$]);
    int start;
    logic [55:0] box[2];
    bit valid[2];
    start = ((keys.size() - 1) / 2) * 2;
    for (int b = 0; b < 2; b++) begin
      valid[b] = start + b < keys.size();
      box[b] = make_box(8'(rng.next()), valid[b] ? 8'(keys[start + b]) : 8'd0, 8'd0, 8'd0, 8'd255, 8'd255, 8'd255);
    end
    push_beat(make_beat(slot, epoch, valid[0], valid[1], 16'(rng.next()), 8'd127, 72'd0, box[0], box[1]), 1, -1,
              keys.size() <= 2);
  endfunction

  // Queue one ray whose step product q x B has a single low bit to round on one axis
  // An inverse fraction of 0x7FFE times q = 255 leaves 0x02 below the kept bits, and the origin is set
  // so that the slab sum lands near the step, where one unit of the step shows in the key.
  function automatic void push_step_ray(int slot, int epoch);
    logic [71:0] origin;
    logic [71:0] inverse;
    logic [55:0] box[2];
    int axis;
    int origin_exponent;
    int setup_number;
    axis = rng.range(0, 2);
    origin = 72'd0;
    inverse = 72'd0;
    origin_exponent = rng.range(125, 132);
    origin[24*axis +: 24] = {1'b0, 8'(origin_exponent), 15'(rng.next())};
    inverse[24*axis +: 24] = {1'b1, 8'(rng.range(126, 128)), 15'h7FFE};
    setup_number = push_setup(make_setup(slot, epoch, origin, inverse, 32'h7F800000));
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 2; b++) begin
        box[b] = 56'(rng.bits64());
        box[b][32 + 8*axis +: 8] = rng.chance(80) ? 8'd254 : 8'(rng.next());
      end
      push_beat(make_beat(slot, epoch, 1, 1, 16'(rng.next()), 8'(origin_exponent - 9 + rng.range(-1, 1)), 72'd0,
                          box[0], box[1]), i == 3, i == 0 ? setup_number : -1, i == 0);
    end
  endfunction

  // Queue one ray whose origin lies far from its subtriangle origins on one axis
  // The exponents of o and s differ by 56 to 90 or by 184 to 220, the origin's or the subtriangle's being the
  // larger, around the gaps at which s - o shifts the smaller operand out of its alignment window. The inverse
  // puts the product A near the range of keys, and each beat's scale puts q x B up to 40 binades below A.
  function automatic void push_far_ray(int slot, int epoch);
    logic [71:0] origin;
    logic [71:0] inverse;
    logic [71:0] sub_origin;
    logic [55:0] box[2];
    bit far;
    bit origin_leads;
    bit origin_negative;
    bit d_negative;
    int axis;
    int big;
    int gap;
    int origin_exponent;
    int inverse_exponent;
    int scale;
    int beats;
    int setup_number;
    axis = rng.range(0, 2);
    far = rng.chance(40);
    origin_leads = rng.chance(70);
    big = far ? rng.range(221, 255) : rng.range(91, 255);
    if (rng.chance(15)) big = 255;
    gap = far ? rng.range(184, 220) : rng.range(56, 90);
    origin_exponent = origin_leads ? big : big - gap;
    origin_negative = rng.chance(50);
    d_negative = origin_leads ? !origin_negative : rng.chance(50);
    inverse_exponent = 254 - big + rng.range(-6, 20);
    if (inverse_exponent < 1) inverse_exponent = 1;
    if (inverse_exponent > 254) inverse_exponent = 254;
    origin = 72'd0;
    inverse = 72'd0;
    origin[24*axis +: 24] = {origin_negative, 8'(origin_exponent), 15'(rng.next())};
    inverse[24*axis +: 24] = {rng.chance(85) ? d_negative : !d_negative, 8'(inverse_exponent), 15'(rng.next())};
    setup_number = push_setup(make_setup(slot, epoch, origin, inverse, 32'h7F800000));
    beats = rng.range(1, 3);
    for (int i = 0; i < beats; i++) begin
      // With the origin leading, each beat draws its own gap; otherwise s holds the larger exponent
      sub_origin = 72'd0;
      if (origin_leads) begin
        gap = far ? rng.range(184, 220) : rng.range(56, 90);
        if (gap > big - 1) gap = big - 1;
        sub_origin[24*axis +: 24] = {rng.chance(50), 8'(big - gap), 15'(rng.next())};
      end else begin
        sub_origin[24*axis +: 24] = {rng.chance(85) ? d_negative : !d_negative, 8'(big), 15'(rng.next())};
      end
      scale = big - 8 - rng.range(0, 40);
      if (scale < 0) scale = 0;
      for (int b = 0; b < 2; b++) box[b] = 56'(rng.bits64());
      push_beat(make_beat(slot, epoch, 1, 1, 16'(rng.next()), 8'(scale), sub_origin, box[0], box[1]),
                i == beats - 1, i == 0 ? setup_number : -1, i == 0);
    end
  endfunction

  // Queue one ray whose slab sum takes an exact product from a step 15 to 21 binades above it
  // With s = 0 the product A = -o x inv is exact, and significands of 1, 1.25, 1.5 and 1.75 leave the low bits of
  // the rounded product clear. A power-of-two q makes C = q x B a power of two times the inverse's significand,
  // so that C - |A| can sit just below a binade edge, where a borrow from the product's sticky bit would show.
  function automatic logic [14:0] edge_fraction();
    case (rng.range(0, 4))
      0: return 15'h0000;
      1: return 15'h2000;
      2: return 15'h4000;
      3: return 15'h6000;
      default: return 15'(rng.next());
    endcase
  endfunction

  function automatic void push_edge_ray(int slot, int epoch);
    logic [71:0] origin;
    logic [71:0] inverse;
    logic [55:0] box[2];
    int axis;
    int origin_exponent;
    int q;
    int q_log;
    int scale;
    int setup_number;
    axis = rng.range(0, 2);
    origin_exponent = rng.range(100, 150);
    origin = 72'd0;
    inverse = 72'd0;
    origin[24*axis +: 24] = {1'b0, 8'(origin_exponent), edge_fraction()};
    inverse[24*axis +: 24] = {1'b0, 8'(rng.range(100, 150)), edge_fraction()};
    setup_number = push_setup(make_setup(slot, epoch, origin, inverse, 32'h7F800000));
    for (int i = 0; i < 3; i++) begin
      q_log = rng.range(0, 7);
      q = rng.chance(70) ? (1 << q_log) : rng.range(1 << q_log, (2 << q_log) - 1);
      scale = origin_exponent + rng.range(15, 21) - q_log;
      for (int b = 0; b < 2; b++) begin
        box[b] = 56'(rng.bits64());
        box[b][8 + 8*axis +: 8] = 8'(q);
      end
      push_beat(make_beat(slot, epoch, 1, 1, 16'(rng.next()), 8'(scale), 72'd0, box[0], box[1]), i == 2,
                i == 0 ? setup_number : -1, i == 0);
    end
  endfunction

  function automatic int pick_size(int mode);
    if (mode == 0) return rng.chance(85) ? rng.range(1, 8) : rng.range(9, 32);
    if (mode == 1) return rng.chance(5) ? rng.range(33, 48) : rng.range(0, 32);
    return rng.range(1, 12);
  endfunction

  // Feed random rays while the feeder has rays left
  function automatic void feed();
    int slot;
    int epoch;
    while (feed_rays > 0 && beat_queue.size() < feed_lookahead && setup_queue.size() < 16) begin
      if (!allocate(slot, epoch)) break;
      push_random_ray(slot, epoch, pick_size(feed_size_mode), feed_style, feed_size_mode == 1);
      feed_rays--;
    end
  endfunction

  // Drop everything the senders hold, as traversal would in its own reset
  function automatic void flush_senders();
    beat_queue.delete();
    setup_queue.delete();
    setups_transferred = setup_sequence;
    cand_tvalid = 0;
    setup_valid = 0;
    model.in_ray = 0;
  endfunction

  // Intersector model for one transfer
  function automatic void hold_candidate(int port, logic [95:0] data);
    held_t item;
    logic [31:0] distance;
    int pair;
    pair = pair_of(int'(data[5:0]), int'(data[7:6]));
    outstanding[pair]++;
    dispatch_counter++;
    item.release_cycle = cycle + rng.range(hit_delay_low, hit_delay_high);
    item.port = port;
    item.pair = pair;
    item.hit = hit_one_in > 0 && (dispatch_counter % hit_one_in) == 0;
    if (hit_below_percent > 0 && rng.chance(hit_below_percent)) distance = data[47:16] - 32'(rng.range(0, hit_spread));
    else distance = data[47:16] + 32'(rng.range(0, hit_spread));
    if (distance[31]) distance = 32'd0;
    item.data = make_hit(int'(data[5:0]), int'(data[7:6]), data[71:48], distance);
    held.push_back(item);
  endfunction

  // Expect an early retire when a hit falls below an offered entry while later passes remain
  // With at most WINDOW_DEPTH entries in the emit buffer and one in flight, 2 x WINDOW_DEPTH + 4 entries
  // not yet offered leave more than the window holds, so the context is still reading or has evicted.
  function automatic void check_abort_rule(logic [63:0] data);
    mts_ray ray;
    logic [31:0] distance;
    bit below;
    int waiting;
    ray = model.find(int'(data[5:0]), int'(data[7:6]));
    if (ray == null || ray.state != RAY_COMPLETE || abort_due.exists(ray.id)) return;
    distance = data[63:32];
    below = 0;
    waiting = 0;
    for (int i = 0; i < ray.count; i++) begin
      if (ray.offer_cycle[i] >= 0 && ray.offer_cycle[i] <= cycle) begin
        if (ray.keys[i] > distance) below = 1;
      end else if (!ray.has_hit || ray.keys[i] <= ray.hit_min) begin
        waiting++;
      end
    end
    if (below && waiting >= 2 * model.window_depth + 4) begin
      abort_due[ray.id] = 1;
      abort_hit[ray.id] = cycle;
      abort_retires[ray.id] = retires_seen;
    end
  endfunction

  // Check the reason and latency of an expected early retire
  function automatic void check_early_retire(logic [15:0] data);
    mts_ray ray;
    int expected;
    int others;
    int latency;
    retires_seen++;
    ray = model.find(int'(data[5:0]), int'(data[7:6]));
    if (ray == null || !abort_due.exists(ray.id)) return;
    others = retires_seen - 1 - abort_retires[ray.id];
    latency = cycle - abort_hit[ray.id];
    expected = ray.overflow ? REASON_OVERFLOWED : REASON_ABORTED;
    aborts_checked++;
    if (int'(data[15:14]) != expected) begin
      fail($sformatf("slot %0d retired with reason %0d after a hit below an offered entry at cycle %0d, expected %0d",
                     ray.slot, data[15:14], abort_hit[ray.id], expected));
    end
    if (retire_low_cycle < abort_hit[ray.id] && ready_low_cycle < abort_hit[ray.id]) begin
      if (latency - 2 * others > abort_latest) abort_latest = latency - 2 * others;
      if (latency > ABORT_LIMIT + 2 * others) begin
        fail($sformatf("slot %0d retired %0d cycles after a hit below an offered entry, limit %0d with %0d retires between",
                       ray.slot, latency, ABORT_LIMIT + 2 * others, others));
      end
    end
  endfunction

  // Sample the ports at a rising edge of the core clock
  // Dispatch arbitration (Sorter interface, Dispatch): the ports that were free at the last edge were loaded
  // lowest first, with candidates of distinct contexts in round-robin order from the pointer, which then moves
  // past the context loaded last. Which contexts held a candidate is not visible, so a context passed over
  // cannot be told from one that had nothing to offer.
  function automatic void check_arbitration();
    int loaded;
    int free_ports;
    int empty_port;
    int context_number;
    int distance;
    int last_distance;
    int last_context;
    logic [3:0] contexts;
    loaded = 0;
    free_ports = 0;
    empty_port = -1;
    last_distance = -1;
    last_context = 0;
    contexts = 4'd0;
    for (int p = 0; p < PORTS; p++) begin
      if (!free_last[p]) continue;
      free_ports++;
      if (isect_valid[p] !== 1'b1) begin
        if (empty_port < 0) empty_port = p;
        continue;
      end
      context_number = int'(isect_data[p][14:13]);
      if (empty_port >= 0) begin
        fail($sformatf("port %0d loaded context %0d while free port %0d below it stayed empty", p, context_number,
                       empty_port));
      end
      distance = (context_number - arbitration_pointer + CONTEXTS) % CONTEXTS;
      if (distance <= last_distance) begin
        fail($sformatf("port %0d loaded context %0d after context %0d in one cycle, pointer at %0d", p,
                       context_number, last_context, arbitration_pointer));
      end
      last_distance = distance;
      last_context = context_number;
      contexts[context_number] = 1'b1;
      loaded++;
    end
    if (loaded == 0) return;
    arbitration_cycles++;
    arbitration_loads[arbitration_pointer][contexts]++;
    if (loaded == free_ports && free_ports < PORTS) arbitration_full[arbitration_pointer][free_ports]++;
    arbitration_pointer = (last_context + 1) % CONTEXTS;
  endfunction

  // Pointer and context-set pairs and full loads reached so far
  function automatic void arbitration_reach(output int sets, output int full);
    sets = 0;
    full = 0;
    for (int p = 0; p < CONTEXTS; p++) begin
      for (int c = 1; c < 16; c++) begin
        if (arbitration_loads[p][c] > 0) sets++;
      end
      for (int f = 1; f < PORTS; f++) begin
        if (arbitration_full[p][f] > 0) full++;
      end
    end
  endfunction

  task automatic core_edge();
    logic [95:0] offered[$];
    int slot;
    hit_t item;
    bit window;
    logic [3:0] emitting;
    cycle++;
    model.cycle = cycle;

    // Track the core reset at the port
    if (!rst_core_n) begin
      reset_low_edges++;
      release_edges = 0;
      if (reset_low_edges == RESET_GRACE) begin
        model.reset_core();
        for (int s = 0; s < SLOTS; s++) slot_busy[s] = 0;
        arbitration_pointer = 0;

        // Enable the design's assertions only now, because with random initial values the reset
        // synchronizer can start released and let them judge state that no reset has reached yet.
        if (!assertions_on) begin
          $asserton;
          assertions_on = 1;
        end
      end
    end else begin
      reset_low_edges = 0;
      if (release_edges < 1000000) release_edges++;
    end

    // Judge nothing before the first core reset has acted
    if (!core_live) begin
      if (reset_low_edges > RESET_GRACE) core_live = 1;
      else begin
        -> edge_done;
        return;
      end
    end

    // Check that nothing is offered while the core is in reset
    if (reset_low_edges > RESET_GRACE) begin
      if (cand_tready !== 1'b0 || setup_ready !== 1'b0 || retire_valid !== 1'b0 || isect_valid !== 4'd0) begin
        fail($sformatf("core in reset but cand_tready %b setup_ready %b retire_valid %b isect_valid %b", cand_tready,
                       setup_ready, retire_valid, isect_valid));
      end
    end

    // Check the ready outputs after a core reset
    if (check_release && rst_core_n) begin
      if (cand_tready === 1'b1) seen_cand_ready = 1;
      if (setup_ready === 1'b1) seen_setup_ready = 1;
      if (release_edges == READY_LIMIT) begin
        if (!seen_cand_ready || !seen_setup_ready) begin
          fail($sformatf("ready outputs not up %0d cycles after the core reset (cand %0d setup %0d)", READY_LIMIT,
                         seen_cand_ready, seen_setup_ready));
        end
        check_release = 0;
      end
    end

    // Check for unknown control outputs once the reset has acted
    if (release_edges > 3 && ($isunknown(cand_tready) || $isunknown(setup_ready) || $isunknown(retire_valid) ||
                              $isunknown(isect_valid) || $isunknown(ring_out_valid))) begin
      fail("unknown value on a control output");
    end
    if (test_mode) test_low_edges = 0;
    else test_low_edges++;
    if (test_low_edges > 8 && release_edges > 3 && scan_phase !== 2'd0) begin
      fail($sformatf("scan_phase %b with test_mode low", scan_phase));
    end

    // Transfers at this edge
    cand_fire = cand_tvalid && cand_tready === 1'b1;
    setup_fire = setup_valid && setup_ready === 1'b1;
    retire_fire = retire_valid === 1'b1 && retire_ready;
    for (int p = 0; p < PORTS; p++) isect_fire[p] = isect_valid[p] === 1'b1 && isect_ready[p];
    if (isect_ready != 4'hF) ready_low_cycle = cycle;
    if (!retire_ready) retire_low_cycle = cycle;
    if (core_trace) begin
      if (setup_fire) $display("[%0d] setup %h", cycle, setup_data[7:0]);
      if (cand_fire) $display("[%0d] beat %h last %b", cycle, cand_tdata[15:0], cand_tlast);
      for (int p = 0; p < PORTS; p++) begin
        if (isect_fire[p]) $display("[%0d] dispatch %0d %h", cycle, p, isect_data[p][71:0]);
      end
      if (retire_fire) $display("[%0d] retire %h", cycle, retire_data);
      if (hit_valid != 4'd0) $display("[%0d] hits %b", cycle, hit_valid);
    end

    // Check that offers hold until their transfer
    if (rst_core_n && previous_reset_high) begin
      for (int p = 0; p < PORTS; p++) begin
        if (previous_valid[p] && !previous_fire[p] && (isect_valid[p] !== 1'b1 || isect_data[p] !== previous_data[p]))
        begin
          fail($sformatf("port %0d dropped or changed an offer without a transfer: %h -> %b %h", p, previous_data[p],
                         isect_valid[p], isect_data[p]));
        end
      end
      if (previous_retire_valid && !previous_retire_fire &&
          (retire_valid !== 1'b1 || retire_data !== previous_retire_data)) begin
        fail($sformatf("retire dropped or changed without a transfer: %h -> %b %h", previous_retire_data, retire_valid,
                       retire_data));
      end
    end

    // Arbitration of the offers loaded at the last edge
    if (reset_low_edges <= RESET_GRACE) check_arbitration();
    for (int p = 0; p < PORTS; p++) begin
      free_last[p] = isect_valid[p] !== 1'b1 || isect_fire[p];
      previous_valid[p] = isect_valid[p] === 1'b1;
      previous_fire[p] = isect_fire[p];
      previous_data[p] = isect_data[p];
    end
    previous_retire_valid = retire_valid === 1'b1;
    previous_retire_fire = retire_fire;
    previous_retire_data = retire_data;
    previous_reset_high = rst_core_n;

    if (reset_low_edges <= RESET_GRACE) begin
      // Offers and dispatches
      for (int p = 0; p < PORTS; p++) begin
        if (isect_valid[p] === 1'b1) model.offer(p, isect_data[p]);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (isect_fire[p]) begin
          model.dispatch(p, isect_data[p], ready_low_cycle);
          hold_candidate(p, isect_data[p]);
          if (window_open) context_dispatches[isect_data[p][14:13]]++;
        end
      end
      if (window_open) begin
        emitting = 4'd0;
        for (int p = 0; p < PORTS; p++) begin
          if (isect_fire[p]) emitting[isect_data[p][14:13]] = 1'b1;
        end
        all_four.push_back(emitting == 4'hF);
        all_four_time.push_back($realtime);
      end
    end

    // Hits sampled at this edge
    window = release_edges <= RESET_GRACE;
    for (int p = 0; p < PORTS; p++) begin
      if (hit_valid[p]) begin
        item = hit_on_port[p];
        if (item.pair >= 0) outstanding[item.pair]--;
        if (rst_core_n) begin
          check_abort_rule(hit_data[p]);
          model.hit(p, hit_data[p], window);
        end
      end
    end

    if (reset_low_edges <= RESET_GRACE) begin
      // Retire
      if (retire_fire) begin
        offered.delete();
        for (int p = 0; p < PORTS; p++) begin
          if (isect_valid[p] === 1'b1 && !isect_fire[p]) offered.push_back(isect_data[p]);
        end
        check_early_retire(retire_data);
        model.retire(retire_data, offered);
        slot = int'(retire_data[5:0]);
        slot_busy[slot] = 0;
      end

      // Setup and beat
      if (setup_fire) begin
        void'(model.setup(setup_data));
        setup_queue.pop_front();
        setups_transferred++;
      end
      if (cand_fire) begin
        model.beat(cand_tdata, cand_tlast);
        beat_queue.pop_front();
        if (window_open) window_beats++;
      end
    end

    // Release the candidates whose intersection is over
    for (int i = held.size() - 1; i >= 0; i--) begin
      if (held[i].release_cycle <= cycle) begin
        if (held[i].hit) begin
          item.data = held[i].data;
          item.port = held[i].port;
          item.not_before = cycle;
          item.pair = held[i].pair;
          hit_queue.push_back(item);
        end else begin
          outstanding[held[i].pair]--;
        end
        held.delete(i);
      end
    end

    // Workload window
    if (window_open) begin
      window_cycles++;
      if (!cand_tvalid) window_starved++;
    end
    -> edge_done;
  endtask

  // Drive the inputs for the next edge of the core clock
  task automatic core_drive();
    feed();

    // Candidate beat
    if (!cand_tvalid || cand_fire) begin
      cand_tvalid = 0;
      if (beat_queue.size() > 0 && beat_queue[0].wait_setup < setups_transferred &&
          rng.chance(cand_valid_percent)) begin
        cand_tvalid = 1;
        cand_tdata = beat_queue[0].data;
        cand_tlast = beat_queue[0].last;
      end
    end

    // Ray setup
    if (!setup_valid || setup_fire) begin
      setup_valid = 0;
      if (setup_queue.size() > 0 && setup_queue[0].not_before <= cycle && rng.chance(setup_valid_percent)) begin
        setup_valid = 1;
        setup_data = setup_queue[0].data;
      end
    end

    // Retire and dispatch readiness
    retire_ready = core_live && !retire_block && (cycle < force_ready_until || rng.chance(retire_ready_percent));
    for (int p = 0; p < PORTS; p++) begin
      isect_ready[p] = core_live && !isect_block[p] &&
                       (cycle < force_ready_until || rng.chance(isect_ready_percent));
    end

    // Hits
    for (int p = 0; p < PORTS; p++) begin
      hit_valid[p] = 0;
      for (int i = 0; i < hit_queue.size(); i++) begin
        if (hit_queue[i].port == p && hit_queue[i].not_before <= cycle) begin
          hit_valid[p] = 1;
          hit_data[p] = hit_queue[i].data;
          hit_on_port[p] = hit_queue[i];
          hit_queue.delete(i);
          break;
        end
      end
    end
  endtask

  initial begin
    forever begin
      @(posedge clk_core);
      core_edge();
      #(CORE_SKEW);
      core_drive();
    end
  end

  // Ring monitor
  initial begin
    forever begin
      @(posedge clk_ring);
      ring_cycle++;
      if (!rst_ring_n) ring_low_edges++;
      else ring_low_edges = 0;
      if (ring_low_edges > 4) ring_live = 1;
      if (ring_low_edges > 4 && ring_out_valid !== 1'b0) fail("ring_out_valid high while the ring is in reset");
      if (ring_trace && (ring_out_valid === 1'b1 || ring_in_valid)) begin
        $display("[ring %0d] in %b %h out %b %h reset %b", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid,
                 ring_out_data, rst_ring_n);
      end
      if (ring_live && ring_out_valid === 1'b1) begin
        if (!ring_busy) fail($sformatf("unexpected ring byte %h", ring_out_data));
        ring_rx.push_back('{data: ring_out_data, cycle: ring_cycle});
      end
      -> ring_edge_done;
    end
  end

  // Core clock steps for the test sequences
  task automatic step(int count = 1);
    repeat (count) @(edge_done);
  endtask

  task automatic ring_step(int count = 1);
    repeat (count) @(ring_edge_done);
  endtask

  // One ring packet out and six bytes back; forward selects the check of a forwarded packet
  task automatic ring_transfer(input logic [47:0] packet, input bit forward, output logic [47:0] reply,
                               output bit lost, input bit immediate = 0);
    int sent[6];
    int waited;
    ring_busy = 1;
    ring_rx.delete();

    // Start right away only when the caller stands just after a ring edge
    if (immediate) begin
      #(RING_SKEW - 1.0);
    end else begin
      ring_step();
      #(RING_SKEW);
    end

    // Send the six bytes, with idle cycles between some of them
    for (int i = 0; i < 6 && !ring_abort; i++) begin
      if (!(immediate && i == 0) && rng.chance(20)) begin
        ring_in_valid = 0;
        ring_step(rng.range(1, 2));
        #(RING_SKEW);
      end
      ring_in_valid = 1;
      ring_in_data = packet[8*i +: 8];
      ring_step();
      sent[i] = ring_cycle;
      #(RING_SKEW);
    end
    ring_in_valid = 0;
    ring_in_data = 8'(rng.next());

    // Collect the reply
    waited = 0;
    while (ring_rx.size() < 6 && waited < 80 && !ring_abort) begin
      ring_step();
      waited++;
    end
    lost = ring_rx.size() < 6;
    reply = 48'd0;
    for (int i = 0; i < 6 && i < ring_rx.size(); i++) begin
      reply[8*i +: 8] = ring_rx[i].data;
      if (forward && ring_rx[i].cycle != sent[i] + 2) begin
        fail($sformatf("forwarded ring byte %0d left after %0d cycles", i, ring_rx[i].cycle - sent[i]));
      end
    end
    if (!ring_abort) begin
      ring_step(2);
      if (ring_rx.size() > 6) fail($sformatf("ring returned %0d bytes for one packet", ring_rx.size()));
    end
    ring_busy = 0;
  endtask

  // Register access for this sorter; expect_error is 0 no, 1 yes, 2 either
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error, input int expect_error = 0,
                             input bit immediate = 0);
    logic [47:0] reply;
    bit lost;
    ring_transfer({wdata, address, write ? 2'b01 : 2'b00, 6'd0}, 0, reply, lost, immediate);
    rdata = reply[47:16];
    error = reply[0];
    if (!lost && !error) ring_accesses++;
    if (lost) begin
      if (!ring_lost_allowed) fail($sformatf("ring request to %02h got no response", address));
      error = 1;
      return;
    end
    if (reply[7:1] !== 7'b1000000 || reply[15:8] !== address) begin
      fail($sformatf("ring response header %h for address %02h", reply[15:0], address));
    end
    if ((error || write) && rdata !== 32'd0) fail($sformatf("ring response data %h after a write or error", rdata));
    if (expect_error == 0 && error) fail($sformatf("ring request to %02h answered with an error", address));
    if (expect_error == 1 && !error) fail($sformatf("ring request to %02h during a core reset had no error", address));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    ring_access(0, address, 32'd0, data, error);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    ring_access(1, address, data, ignored, error);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) fail($sformatf("register %02h reads %h, expected %h", address, data, expected));
  endtask

  // Forwarded packet with a nonzero hop count, a response or a reserved operation
  task automatic ring_forward(input logic [1:0] operation, input int hop, input logic [7:0] address,
                              input logic [31:0] data);
    logic [47:0] packet;
    logic [47:0] expected;
    logic [47:0] reply;
    bit lost;
    packet = {data, address, operation, 6'(hop)};
    expected = packet;
    if (operation < 2) expected[5:0] = 6'(hop - 1);
    ring_transfer(packet, 1, reply, lost);
    if (lost || reply !== expected) fail($sformatf("forwarded packet %h came back as %h", packet, reply));
  endtask

  // Wait until every ray is closed and every port is quiet
  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      if (beat_queue.size() == 0 && setup_queue.size() == 0 && !cand_tvalid && !setup_valid &&
          model.open_rays() == 0 && held.size() == 0 && hit_queue.size() == 0 && hit_valid == 4'd0 &&
          isect_valid == 4'd0 && retire_valid !== 1'b1 && feed_rays == 0) begin
        step(8);
        return;
      end
      step();
      waited++;
    end
    report_open();
    fail($sformatf("not quiet after %0d cycles", limit));
  endtask

  function automatic void report_open();
    mts_ray ray;
    foreach (model.live[k]) begin
      ray = model.live[k];
      $display("  open ray slot %0d epoch %0d state %0d count %0d dispatched %0d pending %0d", ray.slot, ray.epoch,
               ray.state, ray.count, ray.dispatch_total, ray.pending.size());
    end
    $display("  queues: beats %0d setups %0d held %0d hits %0d", beat_queue.size(), setup_queue.size(), held.size(),
             hit_queue.size());
  endfunction

  // Read every counter and STATUS at a quiet moment and compare with the model
  task automatic check_registers(int contexts_busy = 0);
    logic [31:0] value;
    logic [31:0] hits;
    logic [31:0] ignored;
    int mismatches;
    mismatches = 0;
    for (int address = int'(REG_BEATS); address <= int'(REG_PARITY_ERRORS); address++) begin
      ring_read(8'(address), value);
      mismatches += model.check_counter(address, value);
      if (address == int'(REG_HITS)) hits = value;
      if (address == int'(REG_HITS_IGNORED)) ignored = value;
    end
    if (!model.hits_sum_ok(hits, ignored)) begin
      fail($sformatf("HITS %0d plus HITS_IGNORED %0d, expected %0d (+%0d)", hits, ignored, model.hits_total,
                     model.hits_window));
      mismatches++;
    end
    ring_read(REG_STATUS, value);
    if (int'(value[6:0]) != model.busy_slots()) begin
      fail($sformatf("STATUS slots %0d, expected %0d", value[6:0], model.busy_slots()));
    end
    if (int'(value[11:8]) != contexts_busy && $countones(value[11:8]) != contexts_busy) begin
      fail($sformatf("STATUS contexts %b, expected %0d", value[11:8], contexts_busy));
    end
    if (value[31:12] !== 20'd0 || value[7] !== 1'b0) fail($sformatf("STATUS reserved bits %h", value));
    model.note($sformatf("counters checked: beats %0d entries %0d dispatched %0d hits %0d/%0d, %0d mismatches",
                         model.counters[REG_BEATS], model.counters[REG_ENTRIES], model.counters[REG_DISPATCHED], hits,
                         ignored, mismatches));
  endtask

  // Put both domains through reset and read the identity registers
  task automatic start_up();
    logic [31:0] value;
    rst_core_n = 0;
    rst_ring_n = 0;
    #(RING_PERIOD * 10);
    @(ring_edge_done);
    #(RING_SKEW);
    rst_ring_n = 1;
    step(3);
    #(CORE_SKEW / 2.0);
    rst_core_n = 1;
    check_release = 1;
    seen_cand_ready = 0;
    seen_setup_ready = 0;
    step(10);
    run_start_cycle = cycle;
    ring_expect(REG_ID, ID_VALUE);
    ring_read(REG_CONFIG, value);
    if (value[7:4] !== 4'd4 || value[15:8] !== 8'd64 || value[23:16] !== 8'd32 || value[31:24] !== 8'd0 ||
        value[3:0] < 4'd6 || value[3:0] > 4'd10) begin
      fail($sformatf("CONFIG reads %h", value));
    end
    model.window_depth = int'(value[3:0]);
    ring_expect(REG_CONTROL, 32'd1);
    ring_expect(REG_STATUS, 32'd0);
    model.note($sformatf("test %s seed %0d window depth %0d, core period %0.3f ns", test_name, seed,
                         model.window_depth, core_period));
  endtask

  task automatic finish_test();
    int sets;
    int full;
    check_registers();
    if (model.errors == 0) begin
      model.note($sformatf("%0d rays closed, %0d dispatched, retired %0d exhausted %0d aborted %0d overflowed",
                           model.rays_closed, model.dispatched_total, model.retired_by_reason[0],
                           model.retired_by_reason[1], model.retired_by_reason[2]));
      model.note($sformatf("%0d early retires checked, the latest %0d cycles after its hit less 2 per retire between",
                           aborts_checked, abort_latest));
      arbitration_reach(sets, full);
      model.note($sformatf("%0d arbitration loads checked: %0d of 60 pointer and context sets, %0d of 12 full loads",
                           arbitration_cycles, sets, full));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", model.errors);
    end
    $finish;
  endtask

  // Ray helpers for directed tests

  function automatic void shuffle(ref int values[$]);
    int j;
    int t;
    for (int i = values.size() - 1; i > 0; i--) begin
      j = rng.range(0, i);
      t = values[i];
      values[i] = values[j];
      values[j] = t;
    end
  endfunction

  function automatic void distinct_keys(ref int keys[$], input int count, input int low, input int high);
    int pool[$];
    keys.delete();
    for (int k = low; k <= high; k++) pool.push_back(k);
    shuffle(pool);
    for (int i = 0; i < count; i++) keys.push_back(pool[i]);
  endfunction

  function automatic logic [31:0] key_of(int value);
    return f32_fixed(value, 0);
  endfunction

  // Wait until the ray in a slot has its first entry offered
  task automatic wait_first_offer(int slot, int epoch, output mts_ray ray);
    int waited;
    waited = 0;
    ray = null;
    while (waited < 2000) begin
      ray = model.find(slot, epoch);
      if (ray != null && ray.first_offer >= 0) return;
      step();
      waited++;
    end
    fail($sformatf("slot %0d epoch %0d never offered an entry", slot, epoch));
  endtask

  task automatic wait_setups();
    int waited;
    waited = 0;
    while ((setup_queue.size() > 0 || setup_valid) && waited < 2000) begin
      step();
      waited++;
    end
  endtask

  task automatic wait_beats();
    int waited;
    waited = 0;
    while ((beat_queue.size() > 0 || cand_tvalid) && waited < 4000) begin
      step();
      waited++;
    end
  endtask

  task automatic wait_closed(mts_ray ray, int limit);
    int waited;
    waited = 0;
    while (ray != null && ray.state != RAY_CLOSED && waited < limit) begin
      step();
      waited++;
    end
    if (ray == null || ray.state != RAY_CLOSED) fail("ray did not close");
  endtask

  function automatic void expect_all_dispatched(mts_ray ray, string what);
    if (ray == null) begin
      fail($sformatf("%s: ray not set up", what));
      return;
    end
    if (ray.state != RAY_CLOSED || ray.dispatch_total != ray.count) begin
      fail($sformatf("%s: slot %0d dispatched %0d of %0d entries, state %0d", what, ray.slot, ray.dispatch_total,
                     ray.count, ray.state));
    end
  endfunction

  function automatic int take_slot(output int epoch);
    int slot;
    if (!allocate(slot, epoch)) begin
      fail("no slot free");
      return 0;
    end
    return slot;
  endfunction

  // Tests

  // Sustained workload
  task automatic test_workload();
    int beats_per_kcycle;
    model.ordered_ports = 1;
    hit_one_in = 4;
    hit_delay_low = 20;
    hit_delay_high = 20;
    hit_spread = 32'h00100000;
    feed_style = 0;
    feed_size_mode = 0;
    feed_lookahead = 64;
    feed_rays = 1000000;
    step(1500);
    window_open = 1;
    step(10000);
    window_open = 0;
    beats_per_kcycle = window_beats * 1000 / window_cycles;
    model.note($sformatf("window of %0d cycles: %0d beats, %0d cycles without a beat to offer", window_cycles,
                         window_beats, window_starved));
    model.note($sformatf("dispatches by context in the window: %0d %0d %0d %0d", context_dispatches[0],
                         context_dispatches[1], context_dispatches[2], context_dispatches[3]));
    for (int c = 0; c < 4; c++) begin
      if (context_dispatches[c] == 0) fail($sformatf("context %0d emitted nothing in the workload window", c));
    end
    $display("FIGURE beats_per_kcycle %0d", beats_per_kcycle);
    report_all_four();
    if (beats_per_kcycle < 950) fail($sformatf("beats_per_kcycle %0d is below 950", beats_per_kcycle));
    if (window_starved > 0) fail("the bench left cand_tvalid low in the workload window");
    feed_rays = 0;
    wait_quiet(20000);
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
  endtask

  // Cycles of the workload window in which all four contexts emit, and the busiest 500 ns in it
  // A context emits in a cycle when one of its entries transfers on a dispatch port; every port is ready.
  task automatic report_all_four();
    int total;
    int span;
    int in_span;
    int best;
    int best_start;
    int run;
    int longest;
    int longest_end;
    total = 0;
    foreach (all_four[i]) total += all_four[i];
    span = $rtoi(500.0 / core_period);
    in_span = 0;
    best = -1;
    best_start = 0;
    for (int i = 0; i < all_four.size(); i++) begin
      in_span += all_four[i];
      if (i >= span) in_span -= all_four[i - span];
      if (i >= span - 1 && in_span > best) begin
        best = in_span;
        best_start = i - span + 1;
      end
    end
    run = 0;
    longest = 0;
    longest_end = 0;
    foreach (all_four[i]) begin
      run = all_four[i] ? run + 1 : 0;
      if (run > longest) begin
        longest = run;
        longest_end = i;
      end
    end
    model.note($sformatf("all four contexts emit in %0d of %0d window cycles; busiest %0d cycles from %0.1f ns: %0d",
                         total, all_four.size(), span, all_four_time[best_start], best));
    $display("FIGURE all_four_emit_permille %0d", total * 1000 / all_four.size());
    $display("FIGURE all_four_busiest_start_ns %0d", $rtoi(all_four_time[best_start]));
    $display("FIGURE all_four_busiest_end_ns %0d", $rtoi(all_four_time[best_start + span - 1]));
    $display("FIGURE all_four_busiest_permille %0d", best * 1000 / span);
    $display("FIGURE all_four_longest_cycles %0d", longest);
    $display("FIGURE all_four_longest_start_ns %0d", $rtoi(all_four_time[longest_end - longest + 1]));
    $display("FIGURE all_four_longest_end_ns %0d", $rtoi(all_four_time[longest_end]));
  endtask

  // Rays of several passes, equal keys and hits during later passes
  task automatic test_multipass();
    int depth;
    int slot;
    int epoch;
    int keys[$];
    int sorted[$];
    int span;
    int rank;
    mts_ray ray;
    model.ordered_ports = 1;
    depth = model.window_depth;

    // Rays of 1 to depth entries, each alone, leave in consecutive cycles
    for (int n = 1; n <= depth + 1; n++) begin
      slot = take_slot(epoch);
      distinct_keys(keys, n, 1, 250);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      wait_quiet(2000);
      ray = model.all_rays[model.all_rays.size() - 1];
      span = ray.last_dispatch - ray.dispatch_cycle[0];
      for (int i = 0; i < ray.count; i++) begin
        if (ray.dispatch_cycle[i] >= 0 && ray.last_dispatch - ray.dispatch_cycle[i] > span) begin
          span = ray.last_dispatch - ray.dispatch_cycle[i];
        end
      end
      model.note($sformatf("ray of %0d entries: dispatch span %0d cycles, retire %0d cycles after its last beat", n,
                           span + 1, ray.retire_cycle - ray.complete_cycle));
      if (n <= depth && span != n - 1) fail($sformatf("ray of %0d entries left over %0d cycles", n, span + 1));
    end

    // Rays of depth + 1, twice depth + 4 and 32 entries, and keys 10 to 120
    for (int round = 0; round < 3; round++) begin
      slot = take_slot(epoch);
      distinct_keys(keys, depth + 1, 1, 250);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      slot = take_slot(epoch);
      distinct_keys(keys, 2 * depth + 4, 1, 250);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      slot = take_slot(epoch);
      distinct_keys(keys, 32, 1, 250);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      slot = take_slot(epoch);
      keys.delete();
      for (int k = 10; k <= 120; k += 10) keys.push_back(k);
      if (round > 0) shuffle(keys);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      slot = take_slot(epoch);
      keys.delete();
      for (int i = 0; i < 32; i++) keys.push_back(rng.range(1, 6));
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
    end
    wait_quiet(5000);

    // Hits between the pass threshold and the window's contents
    for (int round = 0; round < 24; round++) begin
      slot = take_slot(epoch);
      distinct_keys(keys, 32, 1, 250);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      wait_first_offer(slot, epoch, ray);
      sorted = keys;
      sorted.sort();
      rank = depth + (round % 8);
      step(round % 12);
      push_hit(round % 4, slot, epoch, key_of(sorted[rank]) | 32'h80);
      wait_quiet(3000);
    end

    // Equal keys beyond the window depth with a hit at exactly that key
    for (int round = 0; round < 12; round++) begin
      slot = take_slot(epoch);
      keys.delete();
      for (int i = 0; i < ((round % 3 == 0) ? depth + 1 : (round % 3 == 1) ? 2 * depth + 1 : 32); i++) begin
        keys.push_back(77);
      end
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      wait_first_offer(slot, epoch, ray);
      step(round / 3);
      push_hit(round % 4, slot, epoch, key_of(77));
      wait_quiet(3000);
      expect_all_dispatched(ray, "equal keys with a hit at the key");
    end
  endtask

  // Random valid and ready on every port
  task automatic test_backpressure();
    cand_valid_percent = 60;
    setup_valid_percent = 50;
    retire_ready_percent = 40;
    isect_ready_percent = 55;
    scramble_fields = 1;
    hit_one_in = 3;
    hit_delay_low = 1;
    hit_delay_high = 40;
    hit_spread = 32'h00400000;
    hit_below_percent = 30;
    feed_style = 0;
    feed_size_mode = 1;
    feed_lookahead = 24;
    feed_rays = 500;
    while (feed_rays > 0) step(100);
    step(200);
    isect_ready_percent = 100;
    wait_quiet(20000);
    retire_ready_percent = 100;
  endtask

  // Lane arithmetic at the format's corners
  task automatic test_lanes();
    model.ordered_ports = 1;
    hit_one_in = 0;
    feed_style = 1;
    feed_size_mode = 2;
    feed_lookahead = 32;
    feed_rays = 400;
    while (feed_rays > 0) step(100);
    wait_quiet(20000);

    // Step products that round on a single low bit
    for (int r = 0; r < 48; r++) begin
      int slot;
      int epoch;
      if (!allocate(slot, epoch)) begin
        wait_quiet(5000);
        void'(allocate(slot, epoch));
      end
      push_step_ray(slot, epoch);
    end
    wait_quiet(20000);

    // Origins far from the subtriangle origins, and exact products just below a step
    for (int r = 0; r < 96; r++) begin
      int slot;
      int epoch;
      if (!allocate(slot, epoch)) begin
        wait_quiet(5000);
        void'(allocate(slot, epoch));
      end
      if (r % 3 == 2) push_edge_ray(slot, epoch);
      else push_far_ray(slot, epoch);
    end
    wait_quiet(20000);
  endtask

  // Dispatch arbitration under changing back-pressure on the dispatch ports
  // Every 8 to 60 cycles the ports' ready chance and a mask of ports held not ready change, so that one to four
  // ports are free while the contexts hold candidates in many combinations.
  task automatic test_arbitration();
    int sets;
    int full;
    model.ordered_ports = 1;
    hit_one_in = 6;
    hit_delay_low = 1;
    hit_delay_high = 30;
    hit_spread = 32'h00400000;
    hit_below_percent = 20;
    feed_style = 0;
    feed_size_mode = 0;
    feed_lookahead = 48;
    feed_rays = 700;
    while (feed_rays > 0) begin
      case (rng.range(0, 4))
        0: isect_ready_percent = 15;
        1: isect_ready_percent = 35;
        2: isect_ready_percent = 60;
        3: isect_ready_percent = 85;
        default: isect_ready_percent = 100;
      endcase
      isect_block = rng.chance(35) ? 4'(rng.next()) : 4'h0;
      step(rng.range(8, 60));
    end
    isect_block = 4'h0;
    isect_ready_percent = 100;
    wait_quiet(20000);
    arbitration_reach(sets, full);
    if (sets < 60 || full < 12) begin
      fail($sformatf("arbitration reached %0d of 60 pointer and context-set pairs and %0d of 12 full loads", sets,
                     full));
    end
  endtask

  // Error cases and the setup and first-beat conflict
  task automatic test_errors();
    int slot;
    int epoch;
    int other;
    int other_epoch;
    int keys[$];
    mts_ray ray;
    mts_ray held_ray;
    model.ordered_ports = 1;
    scramble_fields = 1;

    // Setup for a filling slot is dropped, and a beat with its epoch too
    slot = take_slot(epoch);
    distinct_keys(keys, 6, 1, 200);
    void'(push_setup(make_setup(slot, epoch, 72'd0, {3{24'h3F8000}}, 32'h7F800000)));
    wait_setups();
    step(10);
    void'(push_setup(make_setup(slot, (epoch + 1) % 4, 72'd0, {3{24'h3F8000}}, 32'h7F800000)));
    wait_setups();
    step(10);
    push_beat(make_beat(slot, (epoch + 1) % 4, 1, 1, 16'h1234, 8'd127, 72'd0, make_box(8'd1, 8'd5, 0, 0, 255, 255,
                                                                                      255), make_box(8'd2, 8'd6, 0, 0,
                                                                                                     255, 255, 255)),
              1, -1);
    push_beat(make_beat(slot, epoch, 1, 1, 16'h4321, 8'd127, 72'd0, make_box(8'd3, 8'd9, 0, 0, 255, 255, 255),
                        make_box(8'd4, 8'd7, 0, 0, 255, 255, 255)), 1, -1);
    wait_quiet(2000);
    next_epoch[slot] = (epoch + 2) % 4;

    // Beats for an idle slot are dropped
    other = take_slot(other_epoch);
    for (int i = 0; i < 3; i++) begin
      push_beat(make_beat(other, other_epoch, 1, 1, 16'(i), 8'd127, 72'd0, make_box(8'd1, 8'd5, 0, 0, 255, 255, 255),
                          make_box(8'd2, 8'd6, 0, 0, 255, 255, 255)), i == 2, -1);
    end
    wait_beats();
    slot_busy[other] = 0;

    // Setup and beats for a sorting slot whose retire is held back
    retire_block = 1;
    slot = take_slot(epoch);
    distinct_keys(keys, 5, 1, 200);
    void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
    wait_first_offer(slot, epoch, held_ray);
    step(40);
    void'(push_setup(make_setup(slot, (epoch + 1) % 4, 72'd0, {3{24'h3F8000}}, 32'h7F800000)));
    wait_setups();
    push_beat(make_beat(slot, (epoch + 1) % 4, 1, 0, 16'h5555, 8'd127, 72'd0, make_box(8'd1, 8'd5, 0, 0, 255, 255,
                                                                                      255), 56'd0), 1, -1);
    push_beat(make_beat(slot, epoch, 1, 0, 16'h6666, 8'd127, 72'd0, make_box(8'd1, 8'd5, 0, 0, 255, 255, 255), 56'd0),
              1, -1);
    wait_beats();
    step(40);
    retire_block = 0;
    wait_quiet(2000);
    next_epoch[slot] = (epoch + 2) % 4;
    slot_busy[slot] = 1;
    distinct_keys(keys, 4, 1, 200);
    void'(push_key_ray(slot, next_epoch[slot], keys, 32'h7F800000));
    next_epoch[slot] = (next_epoch[slot] + 1) % 4;
    wait_quiet(2000);

    // Second ray for one setup, right behind the first ray's last beat and later while the slot sorts
    for (int round = 0; round < 8; round++) begin
      int dropped_before;
      dropped_before = model.counters[REG_BEATS_DROPPED];
      retire_block = round == 6;
      isect_block = (round == 7) ? 4'hF : 4'h0;
      slot = take_slot(epoch);
      distinct_keys(keys, 3 + round, 1, 200);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      wait_setups();
      ray = model.find(slot, epoch);
      if (round > 0) begin
        wait_beats();
        step(round < 6 ? round * 3 : 30);
      end
      distinct_keys(keys, 1 + 2 * (round % 3), 1, 200);
      push_key_beats(slot, epoch, keys);
      wait_beats();
      step(10);
      retire_block = 0;
      isect_block = 4'h0;
      wait_quiet(3000);
      expect_all_dispatched(ray, "second ray for one setup");
      if (model.counters[REG_BEATS_DROPPED] != dropped_before + 1) begin
        fail("second ray for one setup not counted once in the model");
      end
    end
    check_registers();

    // Overflow beyond 32 entries, and exactly 32
    foreach (keys[i]) keys[i] = 0;
    for (int n = 31; n <= 36; n++) begin
      slot = take_slot(epoch);
      keys.delete();
      for (int i = 0; i < n; i++) keys.push_back(rng.range(0, 255));
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
    end
    for (int round = 0; round < 3; round++) begin
      slot = take_slot(epoch);
      keys.delete();
      for (int i = 0; i < 64 + 20 * round; i++) keys.push_back(rng.range(0, 255));
      void'(push_key_ray(slot, epoch, keys, round == 2 ? key_of(100) : 32'h7F800000));
    end
    slot = take_slot(epoch);
    keys.delete();
    for (int i = 0; i < 40; i++) keys.push_back(i < 10 ? 200 + i : i);
    void'(push_key_ray(slot, epoch, keys, key_of(150)));
    wait_quiet(5000);

    // Empty rays and rays whose every candidate is filtered
    slot = take_slot(epoch);
    push_beat(make_beat(slot, epoch, 0, 0, 16'd0, 8'd127, 72'd0, 56'd0, 56'd0), 1,
              push_setup(make_setup(slot, epoch, 72'd0, {3{24'h3F8000}}, 32'h7F800000)));
    slot = take_slot(epoch);
    keys = '{5, 6, 7};
    void'(push_key_ray(slot, epoch, keys, key_of(4)));
    wait_quiet(2000);

    // Stale hits after the rays retired, and hits for idle slots
    for (int i = 0; i < 8; i++) begin
      ray = model.all_rays[model.all_rays.size() - 1 - i];
      push_hit(i % 4, ray.slot, ray.epoch, 32'd0, i / 4);
    end
    push_hit(0, 63, 3, 32'd0);
    push_hit(1, 62, 2, 32'd0);
    wait_quiet(200);

    // Slot reuse with a new epoch while late hits of the old epoch arrive
    for (int round = 0; round < 4; round++) begin
      int old_epoch;
      slot = take_slot(epoch);
      old_epoch = epoch;
      distinct_keys(keys, 6, 1, 100);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      wait_quiet(2000);
      if (next_epoch[slot] == old_epoch || slot_busy[slot]) fail("slot reuse case lost its slot");
      slot_busy[slot] = 1;
      epoch = next_epoch[slot];
      next_epoch[slot] = (epoch + 1) % 4;
      distinct_keys(keys, 20, 101, 250);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      wait_first_offer(slot, epoch, ray);
      for (int i = 0; i < 6; i++) push_hit((round + i) % 4, slot, old_epoch, 32'd0, i);
      wait_quiet(2000);
      expect_all_dispatched(ray, "late hits of the slot's previous epoch");
    end

    // First beat right after its setup while other first beats keep the ray table busy
    for (int round = 0; round < 8; round++) begin
      int late_slot;
      int late_epoch;
      int leading;
      leading = 1 + round % 6;
      for (int r = 0; r < leading; r++) begin
        slot = take_slot(epoch);
        keys = '{rng.range(1, 200)};
        void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      end
      late_slot = take_slot(late_epoch);
      distinct_keys(keys, 3, 1, 200);
      void'(push_key_ray(late_slot, late_epoch, keys, 32'h7F800000, leading + 1 + round / 6));
      for (int r = 0; r < 12; r++) begin
        slot = take_slot(epoch);
        keys = '{rng.range(1, 200)};
        void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      end
      wait_quiet(3000);
      ray = model.all_rays[model.all_rays.size() - 13];
      if (ray.slot != late_slot) fail("setup order of the busy ray table case lost");
      else expect_all_dispatched(ray, "first beat right after its setup");
    end
  endtask

  // Hits: two in one cycle, timing, and a held offer
  task automatic test_hits();
    int slot;
    int epoch;
    int held_slots[2 * CONTEXTS];
    int held_epochs[2 * CONTEXTS];
    logic [31:0] hits_before;
    logic [31:0] ignored_before;
    logic [31:0] value;
    int keys[$];
    int sorted[$];
    mts_ray ray;
    logic [31:0] near;
    logic [31:0] far;
    model.ordered_ports = 1;

    // Hits counted exactly while every context holds a ray in its window part and one in its emit part
    isect_block = 4'hF;
    for (int r = 0; r < 2 * CONTEXTS; r++) begin
      held_slots[r] = take_slot(held_epochs[r]);
      distinct_keys(keys, 6, 1, 250);
      void'(push_key_ray(held_slots[r], held_epochs[r], keys, 32'h7F800000));
    end
    wait_beats();
    step(80);
    ring_read(REG_HITS, hits_before);
    ring_read(REG_HITS_IGNORED, ignored_before);
    for (int k = 0; k < 2 * CONTEXTS; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        push_hit(p, held_slots[(p + k) % (2 * CONTEXTS)], held_epochs[(p + k) % (2 * CONTEXTS)],
                 32'h7F000000 + 32'(p), k);
      end
    end
    for (int p = 0; p < PORTS; p++) push_hit(p, held_slots[2], held_epochs[2], 32'h7F100000 - 32'(p), 8);
    for (int p = 0; p < PORTS; p++) push_hit(p, held_slots[p], (held_epochs[p] + 1) % 4, 32'd0, 9);
    step(20);
    ring_read(REG_HITS, value);
    if (value != hits_before + 32'd36) begin
      fail($sformatf("HITS went from %0d to %0d with 36 hits taken", hits_before, value));
    end
    ring_read(REG_HITS_IGNORED, value);
    if (value != ignored_before + 32'd4) begin
      fail($sformatf("HITS_IGNORED went from %0d to %0d with 4 hits ignored", ignored_before, value));
    end
    isect_block = 4'h0;
    wait_quiet(5000);

    // Two or four hits for one ray in one cycle
    for (int round = 0; round < 8; round++) begin
      slot = take_slot(epoch);
      distinct_keys(keys, 28, 1, 250);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      wait_first_offer(slot, epoch, ray);
      sorted = keys;
      sorted.sort();
      near = key_of(sorted[4 + round]) | 32'h80;
      far = key_of(sorted[16 + round / 2]) | 32'h80;
      step(round % 3);
      push_hit(round % 4, slot, epoch, round[0] ? near : far);
      push_hit((round + 1) % 4, slot, epoch, round[0] ? far : near);
      if (round >= 6) begin
        push_hit((round + 2) % 4, slot, epoch, far + 32'h100);
        push_hit((round + 3) % 4, slot, epoch, near + 32'h100);
      end
      wait_quiet(3000);
    end

    // A later, farther hit does not raise the hit distance
    for (int round = 0; round < 4; round++) begin
      slot = take_slot(epoch);
      distinct_keys(keys, 30, 1, 250);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      wait_first_offer(slot, epoch, ray);
      sorted = keys;
      sorted.sort();
      push_hit(round, slot, epoch, key_of(sorted[6]) | 32'h80);
      push_hit((round + 1) % 4, slot, epoch, key_of(sorted[20]) | 32'h80, 2 + round);
      wait_quiet(3000);
    end

    // Hit timing sweep against a 32-entry ray
    for (int delay = 0; delay < 14; delay++) begin
      slot = take_slot(epoch);
      distinct_keys(keys, 32, 1, 250);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      wait_first_offer(slot, epoch, ray);
      sorted = keys;
      sorted.sort();
      step(delay);
      push_hit(delay % 4, slot, epoch, key_of(sorted[delay + 2]));
      wait_quiet(3000);
    end

    // Hit nearer than the head while later passes remain, which must retire the ray early
    for (int round = 0; round < 8; round++) begin
      slot = take_slot(epoch);
      distinct_keys(keys, 32, 2, 250);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      wait_first_offer(slot, epoch, ray);
      sorted = keys;
      sorted.sort();
      step(round);
      push_hit(round % 4, slot, epoch, key_of(sorted[round / 2]) - 32'd1);
      wait_quiet(3000);
      if (ray.retire_reason != REASON_ABORTED) fail($sformatf("hit below the head: slot %0d retired with reason %0d",
                                                             slot, ray.retire_reason));
    end

    // Offers held with ready low while a nearer hit arrives
    for (int round = 0; round < 6; round++) begin
      slot = take_slot(epoch);
      distinct_keys(keys, 16, 2, 250);
      isect_block = (round < 3) ? 4'hF : 4'(1 << round % 4);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      wait_first_offer(slot, epoch, ray);
      step(6);
      push_hit(round % 4, slot, epoch, key_of(1));
      step(12);
      isect_block = 4'h0;
      wait_quiet(3000);
    end

    // Hits while the ray fills, with a stale epoch, and beyond every key
    for (int round = 0; round < 6; round++) begin
      slot = take_slot(epoch);
      distinct_keys(keys, 10, 1, 250);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000, 0, round < 2));
      wait_setups();
      step(6);
      case (round)
        0, 1: push_hit(round, slot, epoch, 32'd0);
        2, 3: push_hit(round, slot, (epoch + 1) % 4, 32'd0);
        4: push_hit(round % 4, slot, epoch, 32'h80000000);
        default: push_hit(round % 4, slot, epoch, 32'hBF800000);
      endcase
      if (round < 2) begin
        step(8);
        push_last_keys(slot, epoch, keys);
      end
      if (round >= 2 && round < 4) begin
        wait_first_offer(slot, epoch, ray);
        push_hit(round, slot, (epoch + 3) % 4, 32'd0);
      end
      if (round >= 4) begin
        wait_first_offer(slot, epoch, ray);
        push_hit(round % 4, slot, epoch, 32'hFFFFFFFF);
      end
      ray = model.find(slot, epoch);
      wait_quiet(3000);
      expect_all_dispatched(ray, "ignored or far hit");
    end

    // Random traffic with random hits
    hit_one_in = 2;
    hit_delay_low = 0;
    hit_delay_high = 12;
    hit_spread = 32'h00200000;
    hit_below_percent = 40;
    feed_style = 0;
    feed_size_mode = 0;
    feed_lookahead = 32;
    feed_rays = 200;
    while (feed_rays > 0) step(100);
    wait_quiet(10000);
  endtask

  // Register ring: every register, counters, clear and count enable, forwarding
  task automatic test_ring();
    logic [31:0] value;
    int slot;
    int epoch;
    int keys[$];
    mts_ray ray;
    logic [1:0] phase;

    // Unmapped and read-only addresses
    ring_expect(8'h04, 32'd0);
    ring_expect(8'h0F, 32'd0);
    ring_expect(8'h1E, 32'd0);
    ring_expect(8'h40, 32'd0);
    ring_expect(8'hFF, 32'd0);
    ring_write(8'h04, 32'hFFFFFFFF);
    ring_expect(8'h04, 32'd0);
    ring_write(REG_ID, 32'h12345678);
    ring_expect(REG_ID, ID_VALUE);
    ring_write(REG_BEATS, 32'h12345678);
    ring_write(REG_STATUS, 32'hFFFFFFFF);

    // Forwarded packets of every kind
    for (int hop = 1; hop < 64; hop += 9) begin
      ring_forward(2'd0, hop, 8'(hop), 32'(rng.next()));
      ring_forward(2'd1, hop, REG_CONTROL, 32'd0);
    end
    ring_forward(2'd1, 63, REG_CONTROL, 32'd2);
    ring_forward(2'd2, 0, 8'h10, 32'hCAFEF00D);
    ring_forward(2'd3, 0, 8'h10, 32'h12345678);
    ring_forward(2'd2, 17, 8'h03, 32'h0);
    ring_expect(REG_CONTROL, 32'd1);

    // Traffic with counting, then counters against the model
    feed_style = 0;
    feed_size_mode = 1;
    feed_lookahead = 24;
    hit_one_in = 3;
    hit_delay_low = 5;
    hit_delay_high = 30;
    hit_spread = 32'h00100000;
    feed_rays = 120;
    while (feed_rays > 0) step(100);
    wait_quiet(10000);
    check_registers();

    // Counting stopped
    ring_write(REG_CONTROL, 32'd0);
    model.count_enable = 0;
    ring_expect(REG_CONTROL, 32'd0);
    feed_rays = 40;
    while (feed_rays > 0) step(100);
    wait_quiet(10000);
    check_registers();

    // Counting again, then a clear
    ring_write(REG_CONTROL, 32'd1);
    model.count_enable = 1;
    feed_rays = 40;
    while (feed_rays > 0) step(100);
    wait_quiet(10000);
    check_registers();
    ring_write(REG_CONTROL, 32'd3);
    model.clear_counters();
    ring_expect(REG_CONTROL, 32'd1);
    check_registers();
    ring_write(REG_CONTROL, 32'd2);
    model.count_enable = 0;
    model.clear_counters();
    ring_expect(REG_CONTROL, 32'd0);
    ring_write(REG_CONTROL, 32'd1);
    model.count_enable = 1;

    // STATUS with filling slots and a ray held in a context
    hit_one_in = 0;
    for (int i = 0; i < 5; i++) begin
      slot = take_slot(epoch);
      void'(push_setup(make_setup(slot, epoch, 72'd0, {3{24'h3F8000}}, 32'h7F800000)));
    end
    wait_setups();
    step(20);
    ring_read(REG_STATUS, value);
    if (value !== 32'd5) fail($sformatf("STATUS reads %h with five slots filling", value));
    isect_block = 4'hF;
    slot = take_slot(epoch);
    distinct_keys(keys, 20, 1, 250);
    void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
    wait_first_offer(slot, epoch, ray);
    step(10);
    push_hit(0, slot, epoch, key_of(250));
    push_hit(1, (slot + 1) % 64, epoch, key_of(250));
    step(10);
    ring_read(REG_STATUS, value);
    if (value[6:0] !== 7'd6 || (value[11:8] != 4'd1 && $countones(value[11:8]) != 1)) begin
      fail($sformatf("STATUS reads %h with six busy slots and one context", value));
    end
    ring_expect(REG_HITS, 32'd1);
    isect_block = 4'h0;
    wait_closed(ray, 3000);

    // Finish the filling slots with empty rays
    foreach (model.live[k]) begin
      ray = model.live[k];
      push_beat(make_beat(ray.slot, ray.epoch, 0, 0, 16'd0, 8'd127, 72'd0, 56'd0, 56'd0), 1, -1);
    end
    wait_quiet(3000);

    // Run the divider in test mode with scan_en low, then stop it again
    @(posedge clk_test);
    #(0.3);
    test_mode = 1;
    phase = scan_phase;
    for (int i = 0; i < 9; i++) begin
      @(posedge clk_test);
      #(0.3);
      if (i > 0 && scan_phase !== phase + 2'd1) fail($sformatf("scan_phase went from %0d to %0d", phase, scan_phase));
      phase = scan_phase;
    end
    test_mode = 0;
    repeat (2) @(posedge clk_test);
    #(0.3);
    if (scan_phase !== 2'd0) fail($sformatf("scan_phase %0d after test_mode fell", scan_phase));
    step(10);
  endtask

  // Core reset alone in mid-traffic
  task automatic core_reset_pulse(int ring_cycles, bit first_accesses);
    int slot;
    int epoch;
    int stale_slot;
    int stale_epoch;
    int saved_feed;
    int keys[$];

    // Remember a slot that is filling
    stale_slot = -1;
    stale_epoch = 0;
    foreach (model.slot_state[s]) begin
      if (model.slot_state[s] == SLOT_FILLING && stale_slot < 0) begin
        stale_slot = s;
        stale_epoch = model.slot_epoch[s];
      end
    end

    // Reset the core and the senders together
    #(rng.range(0, 900) * 0.001);
    rst_core_n = 0;
    flush_senders();
    saved_feed = feed_rays;
    feed_rays = 0;
    #(RING_PERIOD * ring_cycles);
    @(edge_done);
    #(CORE_SKEW / 2.0);
    rst_core_n = 1;
    check_release = 1;
    seen_cand_ready = 0;
    seen_setup_ready = 0;
    model.note($sformatf("core reset of %0d ring cycles released, slot %0d was filling", ring_cycles, stale_slot));

    // Offer on every port in the first cycle after the reset
    if (first_accesses) begin
      if (stale_slot < 0) begin
        stale_slot = take_slot(stale_epoch);
        slot_busy[stale_slot] = 0;
      end
      push_beat(make_beat(stale_slot, stale_epoch, 1, 1, 16'h7777, 8'd127, 72'd0,
                          make_box(8'd1, 8'd3, 0, 0, 255, 255, 255), make_box(8'd2, 8'd4, 0, 0, 255, 255, 255)), 1,
                -1);
      slot_busy[stale_slot] = 1;
      slot = take_slot(epoch);
      slot_busy[stale_slot] = 0;
      distinct_keys(keys, 5, 1, 200);
      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
      for (int p = 0; p < PORTS; p++) push_hit(p, (slot + 1 + p) % SLOTS, rng.range(0, 3), 32'd0);
      force_ready_until = cycle + 2;
    end
    feed_rays = saved_feed;
    step(40);

    // The slot that was filling works again with a new setup of the same epoch
    if (first_accesses && !slot_busy[stale_slot] && outstanding[pair_of(stale_slot, stale_epoch)] == 0) begin
      slot_busy[stale_slot] = 1;
      distinct_keys(keys, 7, 1, 200);
      void'(push_key_ray(stale_slot, stale_epoch, keys, 32'h7F800000));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    hit_one_in = 3;
    hit_delay_low = 5;
    hit_delay_high = 30;
    hit_spread = 32'h00100000;
    feed_style = 0;
    feed_size_mode = 1;
    feed_lookahead = 24;
    cand_valid_percent = 90;
    isect_ready_percent = 80;
    retire_ready_percent = 80;

    // Reset in mid-traffic with accesses on every port right after it
    feed_rays = 60;
    step(700);
    core_reset_pulse(12, 1);
    feed_rays = 60;
    while (feed_rays > 0) step(100);
    wait_quiet(10000);
    check_registers();

    // Shortest reset after an odd number of ring accesses, the last a write
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_CONFIG, model.config_value());
    ring_write(REG_CONTROL, 32'd0);
    if (ring_accesses % 2 == 0) ring_write(REG_CONTROL, 32'd0);
    model.count_enable = 0;
    feed_rays = 30;
    step(300);
    core_reset_pulse(8, 1);
    ring_expect(REG_CONTROL, 32'd1);
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_CONFIG, model.config_value());
    feed_rays = 30;
    while (feed_rays > 0) step(100);
    wait_quiet(10000);
    check_registers();

    // Ring requests during a long core reset get an error, and forwarding goes on
    feed_rays = 20;
    step(200);
    fork
      core_reset_pulse(40, 1);
      begin
        ring_step(2);
        ring_access(0, REG_ID, 32'd0, value, error, 1);
        ring_forward(2'd0, 5, REG_ID, 32'd0);
      end
    join
    ring_access(0, REG_CONTROL, 32'd0, value, error, 2);
    ring_expect(REG_ID, ID_VALUE);

    // Core reset while a ring read waits for the core's answer, after a read of other data
    for (int delay = 3; delay < 13; delay++) begin
      ring_expect(REG_ID, ID_VALUE);
      fork
        begin
          ring_access(0, REG_CONFIG, 32'd0, value, error, 2);
          if (!error && value !== model.config_value()) begin
            fail($sformatf("CONFIG reads %h around a core reset", value));
          end
        end
        begin
          ring_step(delay);
          core_reset_pulse(8, 0);
        end
      join
    end
    ring_expect(REG_ID, ID_VALUE);
    feed_rays = 40;
    while (feed_rays > 0) step(100);
    wait_quiet(10000);
    check_registers();
  endtask

  // Ring reset alone in mid-traffic, with a request lost in it and one in the first cycle after it
  task automatic ring_reset_pulse(int ring_cycles, bit stray_byte);
    logic [31:0] value;
    bit error;
    ring_lost_allowed = 1;
    fork
      ring_access(0, REG_CONFIG, 32'd0, value, error, 2);
      begin
        ring_step(rng.range(2, 5));
        #(rng.range(1, 7) * 1.0);
        rst_ring_n = 0;
        ring_step(ring_cycles);
        ring_abort = 1;
      end
    join
    ring_abort = 0;
    ring_lost_allowed = 0;
    ring_step();
    #(1.0);
    rst_ring_n = 1;
    model.note($sformatf("ring reset of %0d cycles released%s", ring_cycles,
                         stray_byte ? ", with a stray header at the first edge" : ""));

    // Offer a write header at the first edge after the release, which the ring logic must discard
    if (stray_byte) begin
      ring_in_valid = 1;
      ring_in_data = {2'b01, 6'd0};
    end

    // Start the request at the second edge, the first cycle out of reset
    ring_step();
    #(1.0);
    ring_in_valid = 0;
    if (ring_release_wait > 0) begin
      ring_step(ring_release_wait);
      #(1.0);
    end
    ring_access(0, REG_ID, 32'd0, value, error, 0, 1);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h in the first ring cycle after the reset", value));
  endtask

  task automatic test_ring_reset();
    logic [47:0] reply;
    bit lost;
    hit_one_in = 4;
    hit_delay_low = 5;
    hit_delay_high = 25;
    hit_spread = 32'h00100000;
    feed_style = 0;
    feed_size_mode = 0;
    feed_lookahead = 32;
    for (int round = 0; round < 3; round++) begin
      feed_rays = 50;
      step(300);
      ring_reset_pulse(8 + 4 * round, round > 0);
      ring_expect(REG_ID, ID_VALUE);
      ring_expect(REG_CONFIG, model.config_value());
      while (feed_rays > 0) step(100);
      wait_quiet(10000);
      check_registers();
    end
  endtask

  // Test selection
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ring_trace = $test$plusargs("ring_trace");
    core_trace = $test$plusargs("trace");
    ring_release_wait = 0;
    void'($value$plusargs("ring_release_wait=%d", ring_release_wait));
    $assertoff;
    assertions_on = 0;
    aborts_checked = 0;
    abort_latest = 0;
    retire_low_cycle = 0;
    retires_seen = 0;
    model = new();
    rng = new(longint'(seed));
    cycle = 0;
    ring_cycle = 0;
    cand_tvalid = 0;
    cand_tdata = '0;
    cand_tlast = 0;
    setup_valid = 0;
    setup_data = '0;
    retire_ready = 0;
    isect_ready = 4'd0;
    hit_valid = 4'd0;
    for (int p = 0; p < PORTS; p++) hit_data[p] = 64'd0;
    ring_in_valid = 0;
    ring_in_data = 8'd0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 16'(rng.next());
    cand_valid_percent = 100;
    setup_valid_percent = 100;
    retire_ready_percent = 100;
    isect_ready_percent = 100;
    isect_block = 4'd0;
    retire_block = 0;
    scramble_fields = 0;
    hit_one_in = 0;
    hit_delay_low = 20;
    hit_delay_high = 20;
    hit_spread = 0;
    hit_below_percent = 0;
    feed_rays = 0;
    feed_lookahead = 32;
    setup_sequence = 0;
    setups_transferred = 0;
    ready_low_cycle = 0;
    reset_low_edges = 0;
    release_edges = 0;
    previous_reset_high = 0;
    ring_busy = 0;
    ring_lost_allowed = 0;
    core_live = 0;
    ring_live = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 0;
      next_epoch[s] = rng.range(0, 3);
    end
    for (int i = 0; i < 256; i++) outstanding[i] = 0;
    arbitration_pointer = 0;
    free_last = 4'hF;
    arbitration_cycles = 0;
    for (int p = 0; p < CONTEXTS; p++) begin
      for (int c = 0; c < 16; c++) arbitration_loads[p][c] = 0;
      for (int f = 0; f < PORTS; f++) arbitration_full[p][f] = 0;
    end
    start_up();
    case (test_name)
      "workload": test_workload();
      "multipass": test_multipass();
      "backpressure": test_backpressure();
      "lanes": test_lanes();
      "errors": test_errors();
      "hits": test_hits();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "arbitration": test_arbitration();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet(20000);
    finish_test();
  end

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 200;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0d us in test %s", limit_us, test_name);
    report_open();
    $finish;
  end

endmodule
