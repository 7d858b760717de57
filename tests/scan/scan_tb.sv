// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int CHAINS_PER_GROUP = CHAINS / GROUPS;
  localparam int MAX_SHIFTS = 4096;
  localparam real CORE_HALF = 0.5555;
  localparam real RING_HALF = 5.0;
  localparam real TEST_HALF = 1.25;

  // Ports of the netlist
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         clk_test = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire  [1:0]   scan_phase;
  logic         cand_tvalid = 1'b0;
  wire          cand_tready;
  logic [255:0] cand_tdata = '0;
  logic         cand_tlast = 1'b0;
  logic         setup_valid = 1'b0;
  wire          setup_ready;
  logic [191:0] setup_data = '0;
  wire          retire_valid;
  logic         retire_ready = 1'b0;
  wire  [15:0]  retire_data;
  wire          isect0_valid;
  wire          isect1_valid;
  wire          isect2_valid;
  wire          isect3_valid;
  logic         isect0_ready = 1'b0;
  logic         isect1_ready = 1'b0;
  logic         isect2_ready = 1'b0;
  logic         isect3_ready = 1'b0;
  wire  [95:0]  isect0_data;
  wire  [95:0]  isect1_data;
  wire  [95:0]  isect2_data;
  wire  [95:0]  isect3_data;
  logic         hit0_valid = 1'b0;
  logic         hit1_valid = 1'b0;
  logic         hit2_valid = 1'b0;
  logic         hit3_valid = 1'b0;
  logic [63:0]  hit0_data = '0;
  logic [63:0]  hit1_data = '0;
  logic [63:0]  hit2_data = '0;
  logic [63:0]  hit3_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  mts_sorter dut (.*);

  // Chain lengths and run settings
  int length [CHAINS];
  int shifts;
  int seed;
  int longest;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", k, k);
        $finish;
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    if (!$value$plusargs("shifts=%d", shifts)) begin
      shifts = longest + 16;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // Free-running clocks of capture
  bit capture_clocks = 1'b0;

  initial begin
    wait (capture_clocks);
    while (capture_clocks) begin
      #(CORE_HALF) clk_core = 1'b1;
      #(CORE_HALF) clk_core = 1'b0;
    end
  end

  initial begin
    wait (capture_clocks);
    while (capture_clocks) begin
      #(RING_HALF) clk_ring = 1'b1;
      #(RING_HALF) clk_ring = 1'b0;
    end
  end

  initial begin
    wait (capture_clocks);
    while (capture_clocks) begin
      #(TEST_HALF) clk_test = 1'b1;
      #(TEST_HALF) clk_test = 1'b0;
    end
  end

  // Stimulus and checks
  bit pattern [CHAINS][MAX_SHIFTS];
  int errors = 0;
  int window_errors = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int toggles [CHAINS];
  logic [15:0] last_out;
  int count [GROUPS];

  task automatic require_clocks_low(string step);
    if (clk_core !== 1'b0 || clk_ring !== 1'b0 || clk_test !== 1'b0) begin
      $display("SCAN FAIL: %s while a clock is high (core %b ring %b test %b)", step, clk_core, clk_ring,
               clk_test);
      errors++;
    end
  endtask

  initial begin
    int edge_count;
    int group;
    int shift;
    bit expected;
    #1;
    void'($urandom(seed));

    // Fill each chain's pattern
    if (shifts + 1 > MAX_SHIFTS) begin
      $display("SCAN FAIL: %0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      for (int n = 0; n < MAX_SHIFTS; n++) begin
        pattern[k][n] = 1'($urandom());
      end
      checked[k] = 0;
      mismatches[k] = 0;
      toggles[k] = 0;
    end

    // Capture with every clock running, through both resets
    $display("capture: clocks running, resets asserted");
    capture_clocks = 1'b1;
    #40;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("capture: resets released at %0t", $time);
    #60;

    // Stop every clock low
    capture_clocks = 1'b0;
    #(2 * RING_HALF + 1);
    require_clocks_low("stopping the clocks");
    $display("capture: clocks stopped low at %0t", $time);

    // Enter shift with every clock low
    require_clocks_low("raising test_mode");
    test_mode = 1'b1;
    #5;
    require_clocks_low("raising scan_en");
    scan_en = 1'b1;
    #5;
    if (scan_phase !== 2'd0) begin
      $display("SCAN FAIL: scan_phase is %b on entering shift, expected 00", scan_phase);
      errors++;
    end
    $display("shift: entered at %0t, %0d shifts per group, longest chain %0d", $time, shifts, longest);

    // Shift on the test clock, one group per edge
    last_out = scan_out;
    for (int g = 0; g < GROUPS; g++) begin
      count[g] = 0;
    end
    for (edge_count = 0; edge_count < GROUPS * shifts; edge_count++) begin
      group = edge_count % GROUPS;
      shift = edge_count / GROUPS;
      if (scan_phase !== 2'(group)) begin
        $display("SCAN FAIL: scan_phase %b before test edge %0d, expected group %0d", scan_phase,
                 edge_count + 1, group);
        errors++;
      end
      for (int c = 0; c < CHAINS_PER_GROUP; c++) begin
        scan_in[group * CHAINS_PER_GROUP + c] = pattern[group * CHAINS_PER_GROUP + c][shift];
      end
      #(TEST_HALF) clk_test = 1'b1;
      #(TEST_HALF) clk_test = 1'b0;
      count[group]++;

      // Check that only this group's outputs moved, and what they carry
      for (int k = 0; k < CHAINS; k++) begin
        if (scan_out[k] !== last_out[k]) begin
          if (k / CHAINS_PER_GROUP != group) begin
            if (window_errors < 20) begin
              $display("SCAN FAIL: scan_out[%0d] of group %0d moved in group %0d's window (edge %0d)", k,
                       k / CHAINS_PER_GROUP, group, edge_count + 1);
            end
            window_errors++;
          end else begin
            toggles[k]++;
          end
        end
        if (k / CHAINS_PER_GROUP == group && count[group] >= length[k]) begin
          expected = pattern[k][count[group] - length[k]] ^ 1'(length[k] % 2);
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 5) begin
              $display("SCAN FAIL: chain %0d shift %0d scan_out %b, expected %b", k, count[group], scan_out[k],
                       expected);
            end
            mismatches[k]++;
          end
        end
      end
      last_out = scan_out;
      if (edge_count % (GROUPS * 200) == GROUPS * 200 - 1) begin
        $display("shift: %0d of %0d shifts per group at %0t", shift + 1, shifts, $time);
      end
    end

    // Report each chain
    for (int k = 0; k < CHAINS; k++) begin
      if (checked[k] < 1 || toggles[k] < 1) begin
        $display("SCAN FAIL: chain %0d checked %0d bits and moved %0d times", k, checked[k], toggles[k]);
        errors++;
      end
      if (mismatches[k] > 0) begin
        errors++;
      end
      $display("chain %0d group %0d length %0d checked %0d mismatches %0d %s", k, k / CHAINS_PER_GROUP,
               length[k], checked[k], mismatches[k], (mismatches[k] == 0 && checked[k] > 0) ? "pass" : "FAIL");
    end
    if (window_errors > 0) begin
      $display("SCAN FAIL: %0d scan output moves outside their group's window", window_errors);
      errors++;
    end
    $display("groups shifted %0d %0d %0d %0d times", count[0], count[1], count[2], count[3]);

    // Report each group's output toggle rate per shift, which stands for its flops' rate
    for (int g = 0; g < GROUPS; g++) begin
      int group_toggles;
      int group_checked;
      group_toggles = 0;
      group_checked = 0;
      for (int c = 0; c < CHAINS_PER_GROUP; c++) begin
        group_toggles += toggles[g * CHAINS_PER_GROUP + c];
        group_checked += count[g];
      end
      $display("activity group %0d toggles %0d shifts %0d rate %0.4f", g, group_toggles, group_checked,
               real'(group_toggles) / real'(group_checked));
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
