// Sorter reference model
package mts_model_pkg;

  typedef logic [23:0] rf24_t;

  localparam rf24_t RF24_MAX = 24'h7FFFFF;
  localparam int SLOTS = 64;
  localparam int RAY_ENTRIES = 32;
  localparam int PORTS = 4;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_BEATS = 8'h10;
  localparam logic [7:0] REG_ENTRIES = 8'h11;
  localparam logic [7:0] REG_CANDS_FILTERED = 8'h12;
  localparam logic [7:0] REG_CANDS_OVERFLOW = 8'h13;
  localparam logic [7:0] REG_BEATS_DROPPED = 8'h14;
  localparam logic [7:0] REG_SETUPS = 8'h15;
  localparam logic [7:0] REG_SETUPS_DROPPED = 8'h16;
  localparam logic [7:0] REG_HITS = 8'h17;
  localparam logic [7:0] REG_HITS_IGNORED = 8'h18;
  localparam logic [7:0] REG_DISPATCHED = 8'h19;
  localparam logic [7:0] REG_RETIRED_EXHAUSTED = 8'h1A;
  localparam logic [7:0] REG_RETIRED_ABORTED = 8'h1B;
  localparam logic [7:0] REG_RETIRED_OVERFLOWED = 8'h1C;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h1D;
  localparam logic [31:0] ID_VALUE = 32'h4D545301;

  // Retire reasons
  localparam int REASON_EXHAUSTED = 0;
  localparam int REASON_ABORTED = 1;
  localparam int REASON_OVERFLOWED = 2;

  // Slot states
  localparam int SLOT_IDLE = 0;
  localparam int SLOT_FILLING = 1;
  localparam int SLOT_SORTING = 2;

  // Ray states
  localparam int RAY_FILLING = 0;
  localparam int RAY_COMPLETE = 1;
  localparam int RAY_RETIRED = 2;
  localparam int RAY_CLOSED = 3;
  localparam int RAY_KILLED = 4;

  // Exact value (-1)^sign x magnitude x 2^exponent
  typedef struct {
    bit          sign;
    logic [63:0] magnitude;
    int          exponent;
  } exact_t;

  // RF24 arithmetic

  function automatic exact_t rf24_unpack(rf24_t x);
    exact_t v;
    v.sign = x[23];
    v.exponent = int'(x[22:15]) - 142;
    v.magnitude = (x[22:15] == 8'd0) ? 64'd0 : {48'd0, 1'b1, x[14:0]};
    return v;
  endfunction

  function automatic bit rf24_is_zero(rf24_t x);
    return x[22:15] == 8'd0;
  endfunction

  function automatic int msb_index(logic [63:0] value);
    for (int i = 63; i >= 0; i--) begin
      if (value[i]) return i;
    end
    return -1;
  endfunction

  // Round an exact value to RF24, toward plus infinity when up is set
  function automatic rf24_t rf24_round(exact_t v, bit up);
    int top;
    int binade;
    int shift;
    logic [63:0] mantissa;
    bit inexact;
    bit away;
    if (v.magnitude == 64'd0) return 24'd0;
    top = msb_index(v.magnitude);
    binade = top + v.exponent;

    // Flush and saturate on the exact magnitude
    if (binade < -126) return 24'd0;
    if (binade > 128) return {v.sign, RF24_MAX[22:0]};

    // Keep sixteen significant bits
    shift = top - 15;
    inexact = 0;
    if (shift > 0) begin
      mantissa = v.magnitude >> shift;
      inexact = (v.magnitude & ((64'd1 << shift) - 64'd1)) != 64'd0;
    end else begin
      mantissa = v.magnitude << (-shift);
    end

    // Round the magnitude away from zero when the direction asks for it
    away = v.sign ? !up : up;
    if (inexact && away) begin
      mantissa = mantissa + 64'd1;
      if (mantissa[16]) begin
        mantissa = mantissa >> 1;
        binade++;
      end
    end
    if (binade > 128) return {v.sign, RF24_MAX[22:0]};
    return {v.sign, 8'(binade + 127), mantissa[14:0]};
  endfunction

  function automatic rf24_t rf24_negate(rf24_t x);
    return {~x[23], x[22:0]};
  endfunction

  function automatic rf24_t rf24_add(rf24_t a, rf24_t b, bit up);
    exact_t x;
    exact_t y;
    exact_t larger;
    exact_t smaller;
    exact_t r;
    int diff;
    logic [63:0] larger_magnitude;
    logic [63:0] smaller_magnitude;
    bit sticky;
    x = rf24_unpack(a);
    y = rf24_unpack(b);
    if (x.magnitude == 64'd0) return rf24_round(y, up);
    if (y.magnitude == 64'd0) return rf24_round(x, up);
    if (x.exponent >= y.exponent) begin
      larger = x;
      smaller = y;
    end else begin
      larger = y;
      smaller = x;
    end
    diff = larger.exponent - smaller.exponent;

    // Align exactly when the operands are close
    if (diff <= 40) begin
      larger_magnitude = larger.magnitude << diff;
      smaller_magnitude = smaller.magnitude;
      r.exponent = smaller.exponent;
    end else begin
      // Reduce a far smaller operand to its truncation plus a sticky bit below every rounding position
      larger_magnitude = larger.magnitude << 42;
      if (diff - 41 >= 64) begin
        smaller_magnitude = 64'd0;
        sticky = 1;
      end else begin
        smaller_magnitude = smaller.magnitude >> (diff - 41);
        sticky = (smaller.magnitude & ((64'd1 << (diff - 41)) - 64'd1)) != 64'd0;
      end
      smaller_magnitude = (smaller_magnitude << 1) | {63'd0, sticky};
      r.exponent = larger.exponent - 42;
    end

    // Add or subtract the magnitudes
    if (larger.sign == smaller.sign) begin
      r.sign = larger.sign;
      r.magnitude = larger_magnitude + smaller_magnitude;
    end else if (larger_magnitude >= smaller_magnitude) begin
      r.sign = larger.sign;
      r.magnitude = larger_magnitude - smaller_magnitude;
    end else begin
      r.sign = smaller.sign;
      r.magnitude = smaller_magnitude - larger_magnitude;
    end
    return rf24_round(r, up);
  endfunction

  function automatic rf24_t rf24_mul(rf24_t a, rf24_t b, bit up);
    exact_t x;
    exact_t y;
    exact_t r;
    x = rf24_unpack(a);
    y = rf24_unpack(b);
    r.sign = x.sign ^ y.sign;
    r.magnitude = x.magnitude * y.magnitude;
    r.exponent = x.exponent + y.exponent;
    return rf24_round(r, up);
  endfunction

  // Product of an integer and an RF24 value
  function automatic rf24_t rf24_mul_int(int q, rf24_t b, bit up);
    exact_t y;
    exact_t r;
    y = rf24_unpack(b);
    r.sign = y.sign;
    r.magnitude = 64'(q) * y.magnitude;
    r.exponent = y.exponent;
    return rf24_round(r, up);
  endfunction

  // Exact power-of-two scaling with saturation and flush
  function automatic rf24_t rf24_scale(rf24_t x, logic [7:0] scale);
    int e;
    if (rf24_is_zero(x)) return 24'd0;
    e = int'(x[22:15]) + int'(scale) - 127;
    if (e > 255) return {x[23], RF24_MAX[22:0]};
    if (e < 1) return 24'd0;
    return {x[23], 8'(e), x[14:0]};
  endfunction

  // Signed integer with the numeric order of RF24 values
  function automatic int rf24_order(rf24_t x);
    if (rf24_is_zero(x)) return 0;
    if (x[23]) return -int'(x[22:0]);
    return int'(x[22:0]);
  endfunction

  // Entry distance of one axis
  function automatic rf24_t axis_distance(rf24_t origin, rf24_t inverse, rf24_t sub_origin, logic [7:0] scale,
                                          logic [7:0] qmin, logic [7:0] qmax);
    bit neg;
    int q;
    rf24_t d;
    rf24_t a;
    rf24_t b;
    rf24_t c;
    neg = inverse[23];
    q = neg ? int'(qmax) + 1 : int'(qmin);
    d = rf24_add(sub_origin, rf24_negate(origin), neg);
    a = rf24_mul(d, inverse, 0);
    b = rf24_scale(inverse, scale);
    c = rf24_mul_int(q, b, 0);
    return rf24_add(a, c, 0);
  endfunction

  // Ordered key of one box; triples are {z, y, x} with x in bits 23:0
  function automatic logic [31:0] entry_key(logic [71:0] origin, logic [71:0] inverse, logic [71:0] sub_origin,
                                            logic [7:0] scale, logic [55:0] box);
    rf24_t best;
    rf24_t t;
    best = 24'd0;
    for (int axis = 0; axis < 3; axis++) begin
      t = axis_distance(origin[24*axis +: 24], inverse[24*axis +: 24], sub_origin[24*axis +: 24], scale,
                        box[8 + 8*axis +: 8], box[32 + 8*axis +: 8]);
      if (rf24_order(t) > rf24_order(best)) best = t;
    end
    return {1'b0, best[22:0], 8'h00};
  endfunction

  // Field packing

  function automatic logic [55:0] make_box(logic [7:0] micro, logic [7:0] qmin_x, logic [7:0] qmin_y,
                                           logic [7:0] qmin_z, logic [7:0] qmax_x, logic [7:0] qmax_y,
                                           logic [7:0] qmax_z);
    return {qmax_z, qmax_y, qmax_x, qmin_z, qmin_y, qmin_x, micro};
  endfunction

  function automatic logic [255:0] make_beat(int slot, int epoch, bit box0_valid, bit box1_valid,
                                             logic [15:0] subtri, logic [7:0] scale, logic [71:0] sub_origin,
                                             logic [55:0] box0, logic [55:0] box1);
    logic [255:0] beat;
    beat = '0;
    beat[5:0] = 6'(slot);
    beat[7:6] = 2'(epoch);
    beat[8] = box0_valid;
    beat[9] = box1_valid;
    beat[31:16] = subtri;
    beat[39:32] = scale;
    beat[119:48] = sub_origin;
    beat[175:120] = box0;
    beat[231:176] = box1;
    return beat;
  endfunction

  function automatic logic [191:0] make_setup(int slot, int epoch, logic [71:0] origin, logic [71:0] inverse,
                                              logic [31:0] tmax);
    logic [191:0] setup;
    setup = '0;
    setup[5:0] = 6'(slot);
    setup[7:6] = 2'(epoch);
    setup[87:16] = origin;
    setup[159:88] = inverse;
    setup[191:160] = tmax;
    return setup;
  endfunction

  function automatic logic [63:0] make_hit(int slot, int epoch, logic [23:0] handle, logic [31:0] distance);
    return {distance, handle, 2'(epoch), 6'(slot)};
  endfunction

  // Deterministic random source, the same in every simulator
  class mts_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E3779B97F4A7C15;
      if (state == 64'd0) state = 64'd1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // Uniform integer from low to high inclusive
    function int range(int low, int high);
      logic [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] bits64();
      return {next(), next()};
    endfunction
  endclass

  // Hit seen for one ray
  class mts_hit;
    int cycle;
    int port;
    logic [31:0] distance;
    bit offered_before;
    bit uncertain;
    int generation;
  endclass

  // One ray as the model predicts it
  class mts_ray;
    int id;
    int slot;
    int epoch;
    logic [71:0] origin;
    logic [71:0] inverse;
    logic [31:0] tmax;
    int state;
    int count;
    bit overflow;
    int filtered;
    int overflowed;
    int candidates;
    logic [31:0] keys[RAY_ENTRIES];
    logic [23:0] handles[RAY_ENTRIES];
    bit dispatched[RAY_ENTRIES];
    int dispatch_cycle[RAY_ENTRIES];
    int offer_cycle[RAY_ENTRIES];
    int context_number;
    bit port_seen[PORTS];
    logic [36:0] port_last[PORTS];
    bit order_seen;
    logic [36:0] order_last;
    int first_offer;
    int complete_cycle;
    int retire_cycle;
    int retire_reason;
    int last_dispatch;
    int dispatch_total;
    mts_hit hits[$];
    bit has_hit;
    logic [31:0] hit_min;
    int pending[$];

    function new(int ray_id, int ray_slot, int ray_epoch, logic [71:0] ray_origin, logic [71:0] ray_inverse,
                 logic [31:0] ray_tmax);
      id = ray_id;
      slot = ray_slot;
      epoch = ray_epoch;
      origin = ray_origin;
      inverse = ray_inverse;
      tmax = ray_tmax;
      state = RAY_FILLING;
      count = 0;
      overflow = 0;
      filtered = 0;
      overflowed = 0;
      candidates = 0;
      context_number = -1;
      order_seen = 0;
      first_offer = -1;
      complete_cycle = -1;
      retire_cycle = -1;
      retire_reason = -1;
      last_dispatch = -1;
      dispatch_total = 0;
      has_hit = 0;
      hit_min = 32'hFFFFFFFF;
      for (int i = 0; i < RAY_ENTRIES; i++) begin
        dispatched[i] = 0;
        dispatch_cycle[i] = -1;
        offer_cycle[i] = -1;
      end
      for (int p = 0; p < PORTS; p++) port_seen[p] = 0;
    endfunction

    // Store one box of a beat; returns 0 stored, 1 filtered, 2 overflowed
    function int add_box(logic [71:0] sub_origin, logic [7:0] scale, logic [15:0] subtri, logic [55:0] box);
      logic [31:0] key;
      candidates++;
      key = entry_key(origin, inverse, sub_origin, scale, box);
      if (key > tmax) begin
        filtered++;
        return 1;
      end
      if (count >= RAY_ENTRIES) begin
        overflow = 1;
        overflowed++;
        return 2;
      end
      keys[count] = key;
      handles[count] = {subtri, box[7:0]};
      count++;
      return 0;
    endfunction

    // Entry indices in ascending {key, index} order
    function void sorted_indices(ref int order[$]);
      order.delete();
      for (int i = 0; i < count; i++) order.push_back(i);
      order.sort() with ({keys[item], 5'(item)});
    endfunction

    function bit must_dispatch(int index);
      return !has_hit || keys[index] <= hit_min;
    endfunction

    function int undispatched();
      int n;
      n = 0;
      for (int i = 0; i < count; i++) begin
        if (!dispatched[i]) n++;
      end
      return n;
    endfunction
  endclass

  // Model of the sorter's visible state, and the scoreboard
  class mts_model;
    int window_depth;
    int cycle;
    int errors;
    int error_limit;
    bit ordered_ports;

    // Slot state
    int slot_state[SLOTS];
    int slot_epoch[SLOTS];
    mts_ray slot_ray[SLOTS];

    // Candidate stream state
    bit in_ray;
    mts_ray beat_ray;
    int next_id;

    // Rays by slot and epoch, from setup until close
    mts_ray live[int];
    mts_ray all_rays[$];

    // Event counters
    bit count_enable;
    int generation;
    logic [31:0] counters[256];
    int hits_total;
    int hits_sure_ignored;
    int hits_sure_taken;
    int hits_window;

    // Dispatch statistics
    int dispatched_total;
    int retired_total;
    int retired_by_reason[3];
    int rays_closed;

    function new();
      window_depth = 8;
      cycle = 0;
      errors = 0;
      error_limit = 20;
      ordered_ports = 1;
      next_id = 0;
      dispatched_total = 0;
      retired_total = 0;
      rays_closed = 0;
      for (int r = 0; r < 3; r++) retired_by_reason[r] = 0;
      generation = 0;
      reset_core();
    endfunction

    function void fail(string message);
      errors++;
      $display("[%0d] BENCH ERROR %s", cycle, message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    static function int pair(int slot, int epoch);
      return slot * 4 + epoch;
    endfunction

    function void clear_counters();
      for (int a = 0; a < 256; a++) counters[a] = 32'd0;
      hits_total = 0;
      hits_sure_ignored = 0;
      hits_sure_taken = 0;
      hits_window = 0;
      generation++;
    endfunction

    function void count(logic [7:0] address, int amount = 1);
      if (count_enable) counters[address] = counters[address] + 32'(amount);
    endfunction

    // Core reset ends every ray, idles every slot and clears the counters
    function void reset_core();
      mts_ray ray;
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] = SLOT_IDLE;
        slot_epoch[s] = 0;
        slot_ray[s] = null;
      end
      foreach (live[k]) begin
        ray = live[k];
        ray.state = RAY_KILLED;
      end
      live.delete();
      in_ray = 0;
      beat_ray = null;
      count_enable = 1;
      clear_counters();
    endfunction

    function int busy_slots();
      int n;
      n = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_state[s] != SLOT_IDLE) n++;
      end
      return n;
    endfunction

    function int open_rays();
      return live.num();
    endfunction

    // Setup transfer, performed in transfer order
    function mts_ray setup(logic [191:0] data);
      int slot;
      int epoch;
      mts_ray ray;
      slot = int'(data[5:0]);
      epoch = int'(data[7:6]);
      if (slot_state[slot] != SLOT_IDLE) begin
        count(REG_SETUPS_DROPPED);
        return null;
      end
      ray = new(next_id, slot, epoch, data[87:16], data[159:88], data[191:160]);
      next_id++;
      slot_state[slot] = SLOT_FILLING;
      slot_epoch[slot] = epoch;
      slot_ray[slot] = ray;
      if (live.exists(pair(slot, epoch))) begin
        fail($sformatf("slot %0d epoch %0d set up while its previous ray is still open", slot, epoch));
      end
      live[pair(slot, epoch)] = ray;
      all_rays.push_back(ray);
      count(REG_SETUPS);
      return ray;
    endfunction

    // Candidate beat transfer
    function void beat(logic [255:0] data, bit last);
      int slot;
      int epoch;
      int result;
      count(REG_BEATS);
      if (!in_ray) begin
        slot = int'(data[5:0]);
        epoch = int'(data[7:6]);
        in_ray = 1;
        if (slot_state[slot] == SLOT_FILLING && slot_epoch[slot] == epoch) begin
          beat_ray = slot_ray[slot];
        end else begin
          beat_ray = null;
          count(REG_BEATS_DROPPED);
        end
      end
      if (beat_ray != null) begin
        for (int b = 0; b < 2; b++) begin
          if (data[8 + b]) begin
            result = beat_ray.add_box(data[119:48], data[39:32], data[31:16], data[120 + 56*b +: 56]);
            if (result == 0) count(REG_ENTRIES);
            if (result == 1) count(REG_CANDS_FILTERED);
            if (result == 2) count(REG_CANDS_OVERFLOW);
          end
        end
      end
      if (last) begin
        if (beat_ray != null) begin
          beat_ray.state = RAY_COMPLETE;
          beat_ray.complete_cycle = cycle;
          slot_state[beat_ray.slot] = SLOT_SORTING;
          slot_ray[beat_ray.slot] = null;
        end
        in_ray = 0;
        beat_ray = null;
      end
    endfunction

    function mts_ray find(int slot, int epoch);
      if (live.exists(pair(slot, epoch))) return live[pair(slot, epoch)];
      return null;
    endfunction

    // Entry offered on a port at this edge
    function void offer(int port, logic [95:0] data);
      mts_ray ray;
      int index;
      ray = find(int'(data[5:0]), int'(data[7:6]));
      if (ray == null) return;
      index = int'(data[12:8]);
      if (index < RAY_ENTRIES && ray.offer_cycle[index] < 0) ray.offer_cycle[index] = cycle;
      if (ray.first_offer < 0) ray.first_offer = cycle;
    endfunction

    // Dispatch transfer; ready_low_cycle is the last edge at which some port was not ready
    function void dispatch(int port, logic [95:0] data, int ready_low_cycle);
      mts_ray ray;
      int slot;
      int epoch;
      int index;
      int context_number;
      logic [31:0] key;
      logic [23:0] handle;
      logic [36:0] order;
      int position;
      slot = int'(data[5:0]);
      epoch = int'(data[7:6]);
      index = int'(data[12:8]);
      context_number = int'(data[14:13]);
      key = data[47:16];
      handle = data[71:48];
      count(REG_DISPATCHED);
      dispatched_total++;
      if (data[15] !== 1'b0 || data[95:72] !== 24'd0) begin
        fail($sformatf("port %0d reserved dispatch bits set: %h", port, data));
      end
      ray = find(slot, epoch);
      if (ray == null) begin
        fail($sformatf("port %0d dispatched slot %0d epoch %0d index %0d with no open ray", port, slot, epoch, index));
        return;
      end
      if (ray.state == RAY_FILLING) begin
        fail($sformatf("port %0d dispatched slot %0d index %0d before the ray's last beat", port, slot, index));
        return;
      end
      if (index >= ray.count) begin
        fail($sformatf("port %0d dispatched slot %0d index %0d but the ray holds %0d entries", port, slot, index,
                       ray.count));
        return;
      end
      if (ray.state == RAY_RETIRED) begin
        position = -1;
        foreach (ray.pending[i]) begin
          if (ray.pending[i] == index) position = i;
        end
        if (position < 0) begin
          fail($sformatf("port %0d dispatched slot %0d index %0d after its retire", port, slot, index));
          return;
        end
        ray.pending.delete(position);
      end
      if (ray.dispatched[index]) begin
        fail($sformatf("port %0d dispatched slot %0d index %0d a second time", port, slot, index));
      end
      if (key !== ray.keys[index] || handle !== ray.handles[index]) begin
        fail($sformatf("port %0d slot %0d index %0d: key %h handle %h, expected key %h handle %h", port, slot,
                       index, key, handle, ray.keys[index], ray.handles[index]));
      end
      if (ray.context_number >= 0 && ray.context_number != context_number) begin
        fail($sformatf("slot %0d entries came from contexts %0d and %0d", slot, ray.context_number,
                       context_number));
      end
      ray.context_number = context_number;

      // Check the order on this port and, with every port ready, across ports
      order = {key, 5'(index)};
      if (ray.port_seen[port] && order <= ray.port_last[port]) begin
        fail($sformatf("port %0d slot %0d: entry %0d (key %h) left after a larger entry", port, slot, index, key));
      end
      ray.port_seen[port] = 1;
      ray.port_last[port] = order;
      if (ordered_ports && ready_low_cycle < ray.complete_cycle) begin
        if (ray.order_seen && order <= ray.order_last) begin
          fail($sformatf("slot %0d: entry %0d (key %h) left after a larger entry with every port ready", slot, index,
                         key));
        end
        ray.order_seen = 1;
        ray.order_last = order;
      end

      // Check the five-cycle rule against every earlier hit of the ray
      foreach (ray.hits[h]) begin
        if (ray.hits[h].offered_before && key > ray.hits[h].distance && ready_low_cycle < ray.hits[h].cycle &&
            cycle > ray.hits[h].cycle + 5) begin
          fail($sformatf("port %0d slot %0d index %0d key %h left %0d cycles after hit %h", port, slot, index, key,
                         cycle - ray.hits[h].cycle, ray.hits[h].distance));
        end
      end
      ray.dispatched[index] = 1;
      ray.dispatch_cycle[index] = cycle;
      ray.last_dispatch = cycle;
      ray.dispatch_total++;
      if (ray.state == RAY_RETIRED && ray.pending.size() == 0) close(ray);
    endfunction

    // Hit sample; window marks a hit whose counting is uncertain around a reset
    function void hit(int port, logic [63:0] data, bit window);
      mts_ray ray;
      mts_hit record;
      ray = find(int'(data[5:0]), int'(data[7:6]));
      if (count_enable) begin
        if (window) hits_window++;
        else hits_total++;
      end
      if (ray == null || ray.state != RAY_COMPLETE) begin
        if (count_enable && !window) hits_sure_ignored++;
      end
      if (ray == null) return;
      record = new();
      record.cycle = cycle;
      record.port = port;
      record.distance = data[63:32];
      record.offered_before = ray.first_offer >= 0 && ray.first_offer <= cycle;
      record.uncertain = count_enable && !window && ray.state == RAY_COMPLETE;
      record.generation = generation;
      ray.hits.push_back(record);
      if (!ray.has_hit || data[63:32] < ray.hit_min) ray.hit_min = data[63:32];
      ray.has_hit = 1;
    endfunction

    // Retire transfer; pending lists the entries of every port that stay offered
    function void retire(logic [15:0] data, logic [95:0] offered[$]);
      mts_ray ray;
      int slot;
      int epoch;
      int count_field;
      int reason;
      slot = int'(data[5:0]);
      epoch = int'(data[7:6]);
      count_field = int'(data[13:8]);
      reason = int'(data[15:14]);
      retired_total++;
      ray = find(slot, epoch);
      if (ray == null || ray.state != RAY_COMPLETE) begin
        fail($sformatf("retire of slot %0d epoch %0d with no complete ray", slot, epoch));
        return;
      end
      if (reason > 2) begin
        fail($sformatf("slot %0d retired with reason %0d", slot, reason));
        reason = 0;
      end
      retired_by_reason[reason]++;
      if (reason == REASON_EXHAUSTED) count(REG_RETIRED_EXHAUSTED);
      if (reason == REASON_ABORTED) count(REG_RETIRED_ABORTED);
      if (reason == REASON_OVERFLOWED) count(REG_RETIRED_OVERFLOWED);
      if (count_field != ray.count) begin
        fail($sformatf("slot %0d retired with count %0d, expected %0d", slot, count_field, ray.count));
      end
      if ((reason == REASON_OVERFLOWED) != ray.overflow) begin
        fail($sformatf("slot %0d retired with reason %0d, overflow %0d", slot, reason, ray.overflow));
      end
      ray.state = RAY_RETIRED;
      ray.retire_cycle = cycle;
      ray.retire_reason = reason;
      slot_state[slot] = SLOT_IDLE;
      ray.pending.delete();
      foreach (offered[i]) begin
        if (int'(offered[i][5:0]) == slot && int'(offered[i][7:6]) == epoch) begin
          ray.pending.push_back(int'(offered[i][12:8]));
        end
      end
      if (ray.pending.size() == 0) close(ray);
    endfunction

    // Final checks of a ray once nothing of it can leave any more
    function void close(mts_ray ray);
      int missing;
      bit taken;
      ray.state = RAY_CLOSED;
      live.delete(pair(ray.slot, ray.epoch));
      rays_closed++;
      missing = 0;
      for (int i = 0; i < ray.count; i++) begin
        if (!ray.dispatched[i]) begin
          missing++;
          if (ray.must_dispatch(i)) begin
            fail($sformatf("slot %0d epoch %0d entry %0d key %h never dispatched (hit %0d %h)", ray.slot, ray.epoch,
                           i, ray.keys[i], ray.has_hit, ray.hit_min));
          end
        end
      end
      if (ray.retire_reason == REASON_ABORTED && missing == 0) begin
        fail($sformatf("slot %0d epoch %0d retired as aborted after every entry left", ray.slot, ray.epoch));
      end

      // Count the hits that must have found the ray in a context
      foreach (ray.hits[h]) begin
        if (!ray.hits[h].uncertain || ray.hits[h].generation != generation) continue;
        taken = 0;
        if (ray.hits[h].offered_before) begin
          for (int i = 0; i < ray.count; i++) begin
            if (ray.offer_cycle[i] >= ray.hits[h].cycle + 3) taken = 1;
          end
        end
        if (taken) hits_sure_taken++;
      end
    endfunction

    // Registers as the model expects them at a quiet moment
    function logic [31:0] config_value();
      return {8'd0, 8'd32, 8'd64, 4'd4, 4'(window_depth)};
    endfunction

    // Compare a counter read at a quiet moment; returns the number of mismatches
    function int check_counter(logic [7:0] address, logic [31:0] value);
      int low;
      int high;
      if (address == REG_HITS) begin
        low = hits_sure_taken;
        high = hits_total + hits_window - hits_sure_ignored;
        if (int'(value) < low || int'(value) > high) begin
          fail($sformatf("HITS %0d outside %0d to %0d", value, low, high));
          return 1;
        end
        return 0;
      end
      if (address == REG_HITS_IGNORED) begin
        low = hits_sure_ignored;
        high = hits_total + hits_window - hits_sure_taken;
        if (int'(value) < low || int'(value) > high) begin
          fail($sformatf("HITS_IGNORED %0d outside %0d to %0d", value, low, high));
          return 1;
        end
        return 0;
      end
      if (value !== counters[address]) begin
        fail($sformatf("counter %02h reads %0d, expected %0d", address, value, counters[address]));
        return 1;
      end
      return 0;
    endfunction

    // Sum of HITS and HITS_IGNORED
    function bit hits_sum_ok(logic [31:0] hits, logic [31:0] ignored);
      int sum;
      sum = int'(hits) + int'(ignored);
      return sum >= hits_total && sum <= hits_total + hits_window;
    endfunction
  endclass

endpackage
