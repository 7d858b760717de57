// Queue store and read crossbar
module mts_queue
  import mts_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic                                   in_valid,
  input  logic [TAG_W-1:0]                       in_tag,
  input  logic [1:0]                             in_keep,
  input  logic [1:0][SORT_KEY_W-1:0]             in_key,
  input  logic [1:0][HANDLE_W-1:0]               in_handle,

  output logic                                   complete_valid,
  output logic [SLOT_W-1:0]                      complete_slot,
  output logic [COUNT_W-1:0]                     complete_count,
  output logic                                   complete_overflow,

  input  logic [CONTEXTS-1:0][ENTRIES-1:0]       read_want,
  input  logic [CONTEXTS-1:0][SLOT_W-1:0]        read_slot,
  output logic [CONTEXTS-1:0][1:0]               grant,
  output logic [CONTEXTS-1:0][1:0][INDEX_W-1:0]  grant_index,
  output logic [CONTEXTS-1:0][1:0]               rd_valid,
  output logic [CONTEXTS-1:0][1:0][INDEX_W-1:0]  rd_index,
  output logic [CONTEXTS-1:0][1:0][SORT_KEY_W-1:0] rd_key,
  output logic [CONTEXTS-1:0][1:0][HANDLE_W-1:0] rd_handle,

  output logic [1:0]                             ev_entries,
  output logic [1:0]                             ev_overflow,
  output logic [3:0]                             ev_parity
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int ENTRY_W = KEY_W + HANDLE_W;
  localparam int PARITY_W = ENTRY_W / 8;
  localparam int STORE_W = PARITY_W - 1 + HANDLE_W + SORT_KEY_W;

  // Keep the word bits that can be nonzero
  // A key has bit 31 and its low byte clear, so byte 0, its parity bit and the spare bit are zero.
  function automatic logic [STORE_W-1:0] pack_word(input logic [63:0] word);
    return {word[62:57], word[55:32], word[30:8]};
  endfunction

  function automatic logic [63:0] unpack_word(input logic [STORE_W-1:0] bits);
    return {1'b0, bits[52:47], 1'b0, bits[46:23], 1'b0, bits[22:0], 8'd0};
  endfunction

  // Split the beat tag
  logic              tag_drop;
  logic              tag_last;
  logic              tag_first;
  logic [SLOT_W-1:0] tag_slot;

  assign tag_drop = in_tag[10];
  assign tag_last = in_tag[9];
  assign tag_first = in_tag[8];
  assign tag_slot = in_tag[SLOT_W-1:0];

  // Number the beat's entries from the running count
  // The count saturates at ENTRIES, so its top bit marks a full ray.
  logic [COUNT_W-1:0] fill_count;
  logic               fill_overflow;
  logic               live;
  logic [COUNT_W-1:0] first_index;
  logic [COUNT_W-1:0] second_index;
  logic [COUNT_W-1:0] next_count;
  logic               next_overflow;
  logic [1:0]         store;
  logic [1:0]         dropped;

  assign live = in_valid & ~tag_drop;
  assign first_index = tag_first ? '0 : fill_count;
  assign store[0] = live & in_keep[0] & ~first_index[COUNT_W-1];
  assign dropped[0] = live & in_keep[0] & first_index[COUNT_W-1];
  assign second_index = first_index + COUNT_W'(store[0]);
  assign store[1] = live & in_keep[1] & ~second_index[COUNT_W-1];
  assign dropped[1] = live & in_keep[1] & second_index[COUNT_W-1];
  assign next_count = second_index + COUNT_W'(store[1]);
  assign next_overflow = (fill_overflow & ~tag_first) | (|dropped);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count <= '0;
      fill_overflow <= 1'b0;
    end else if (live) begin
      fill_count <= next_count;
      fill_overflow <= next_overflow;
    end
  end

  // Place each entry in its bank and row
  logic [1:0][COUNT_W-1:0]  entry_index;
  logic [1:0][BANK_W-1:0]   entry_bank;
  logic [1:0][BANKS-1:0]    entry_select;
  logic [1:0][7:0]          entry_row;
  logic [1:0][ENTRY_W-1:0]  entry_data;
  logic [1:0][PARITY_W-1:0] entry_parity;
  logic [1:0][63:0]         entry_word;

  assign entry_index[0] = first_index;
  assign entry_index[1] = second_index;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      entry_bank[k] = entry_index[k][BANK_W-1:0] + tag_slot[BANK_W-1:0];
      entry_select[k] = {BANKS{store[k]}} & (BANKS'(1) << entry_bank[k]);
      entry_row[k] = {tag_slot, entry_index[k][INDEX_W-1:BANK_W]};
      entry_data[k] = {in_handle[k], 1'b0, in_key[k], 8'd0};
      for (int i = 0; i < PARITY_W; i++) begin
        entry_parity[k][i] = ^entry_data[k][8 * i +: 8];
      end
      entry_word[k] = {1'b0, entry_parity[k], entry_data[k]};
    end
  end

  // Register the writes
  logic [1:0][BANKS-1:0] write_select;
  logic [1:0][7:0]       write_row;
  logic [1:0][63:0]      write_word;
  logic [1:0]            write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= '0;
    end else begin
      write_select <= entry_select;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_write
    mts_clock_gate u_gate (
      .clk         (clk),
      .enable      (store[k]),
      .test_enable (scan_en),
      .gclk        (write_clk[k])
    );

    logic [7:0]         row;
    logic [STORE_W-1:0] word;

    always_ff @(posedge write_clk[k]) begin
      row <= entry_row[k];
      word <= pack_word(entry_word[k]);
    end

    assign write_row[k] = row;
    assign write_word[k] = unpack_word(word);
  end

  // Count stored and dropped entries
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_entries <= '0;
      ev_overflow <= '0;
    end else begin
      ev_entries <= 2'(store[0]) + 2'(store[1]);
      ev_overflow <= 2'(dropped[0]) + 2'(dropped[1]);
    end
  end

  // Complete the ray in the cycle its last writes are performed
  logic               finish_valid;
  logic [SLOT_W-1:0]  finish_slot;
  logic [COUNT_W-1:0] finish_count;
  logic               finish_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_valid <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      finish_valid <= live & tag_last;
      complete_valid <= finish_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (live & tag_last) begin
      finish_slot <= tag_slot;
      finish_count <= next_count;
      finish_overflow <= next_overflow;
    end
    if (finish_valid) begin
      complete_slot <= finish_slot;
      complete_count <= finish_count;
      complete_overflow <= finish_overflow;
    end
  end

  // Arbitrate the reads around the writes
  logic [BANKS-1:0]                     bank_write;
  logic [CONTEXTS-1:0][1:0][BANKS-1:0]  grant_bank;
  logic [BANKS-1:0]                     bank_read;
  logic [BANKS-1:0][7:0]                bank_read_row;

  assign bank_write = write_select[0] | write_select[1];

  mts_bank_arbiter u_arbiter (
    .clk           (clk),
    .rst           (rst),
    .read_want     (read_want),
    .read_slot     (read_slot),
    .bank_write    (bank_write),
    .grant         (grant),
    .grant_index   (grant_index),
    .grant_bank    (grant_bank),
    .bank_read     (bank_read),
    .bank_read_row (bank_read_row)
  );

  // Select each bank's access
  logic [BANKS-1:0]       access;
  logic [BANKS-1:0][7:0]  access_row;
  logic [BANKS-1:0][63:0] access_word;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      access[b] = bank_write[b] | bank_read[b];
      access_row[b] = write_select[0][b] ? write_row[0] : (write_select[1][b] ? write_row[1] : bank_read_row[b]);
      access_word[b] = write_select[1][b] ? write_word[1] : write_word[0];
    end
  end

  // Register the bank inputs at the macro pins
  logic [BANKS-1:0]       bank_ce;
  logic [BANKS-1:0]       bank_we;
  logic [BANKS-1:0][7:0]  bank_addr;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [BANKS-1:0]       bank_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= access;
      bank_we <= bank_write;
    end
  end

  // Load the address every cycle to keep the arbiter off a clock gate enable
  always_ff @(posedge clk) begin
    bank_addr <= access_row;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_input
    mts_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (scan_en),
      .gclk        (bank_clk[b])
    );

    logic [STORE_W-1:0] wdata;

    always_ff @(posedge bank_clk[b]) begin
      wdata <= pack_word(access_word[b]);
    end

    assign bank_wdata[b] = unpack_word(wdata);
  end

  // Queue banks
  mts_sram_256x64 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0]),
    .rdata   (bank_rdata[0])
  );

  mts_sram_256x64 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1]),
    .rdata   (bank_rdata[1])
  );

  mts_sram_256x64 u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (bank_wdata[2]),
    .rdata   (bank_rdata[2])
  );

  mts_sram_256x64 u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (bank_wdata[3]),
    .rdata   (bank_rdata[3])
  );

  mts_sram_256x64 u_bank4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[4]),
    .we      (bank_we[4]),
    .addr    (bank_addr[4]),
    .wdata   (bank_wdata[4]),
    .rdata   (bank_rdata[4])
  );

  mts_sram_256x64 u_bank5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[5]),
    .we      (bank_we[5]),
    .addr    (bank_addr[5]),
    .wdata   (bank_wdata[5]),
    .rdata   (bank_rdata[5])
  );

  mts_sram_256x64 u_bank6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[6]),
    .we      (bank_we[6]),
    .addr    (bank_addr[6]),
    .wdata   (bank_wdata[6]),
    .rdata   (bank_rdata[6])
  );

  mts_sram_256x64 u_bank7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[7]),
    .we      (bank_we[7]),
    .addr    (bank_addr[7]),
    .wdata   (bank_wdata[7]),
    .rdata   (bank_rdata[7])
  );

  // Stage the read data at each bank's pin corner
  logic [BANKS-1:0]       bank_read_done;
  logic [BANKS-1:0]       stage_valid;
  logic [BANKS-1:0][63:0] stage_word;
  logic [BANKS-1:0]       stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read_done <= '0;
      stage_valid <= '0;
    end else begin
      bank_read_done <= bank_ce & ~bank_we;
      stage_valid <= bank_read_done;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_stage
    mts_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_read_done[b]),
      .test_enable (scan_en),
      .gclk        (stage_clk[b])
    );

    logic [63:0] word;

    always_ff @(posedge stage_clk[b]) begin
      word <= bank_rdata[b];
    end

    assign stage_word[b] = word;
  end

  // Check the byte parity of every staged read
  // An entry with a parity error is still delivered, so the check only feeds the event count.
  logic [BANKS-1:0][PARITY_W-1:0] stage_parity;
  logic [BANKS-1:0]               parity_error;
  logic [3:0]                     parity_count;

  always_comb begin
    parity_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < PARITY_W; i++) begin
        stage_parity[b][i] = ^stage_word[b][8 * i +: 8];
      end
      parity_error[b] = stage_valid[b] & (|(stage_parity[b] ^ stage_word[b][ENTRY_W +: PARITY_W]));
      parity_count = parity_count + 4'(parity_error[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_parity <= '0;
    end else begin
      ev_parity <= parity_count;
    end
  end

  // Track each grant until its data is staged
  logic [CONTEXTS-1:0][1:0]              access_valid;
  logic [CONTEXTS-1:0][1:0][BANKS-1:0]   access_bank;
  logic [CONTEXTS-1:0][1:0][INDEX_W-1:0] access_index;
  logic [CONTEXTS-1:0][1:0]              macro_valid;
  logic [CONTEXTS-1:0][1:0][BANKS-1:0]   macro_bank;
  logic [CONTEXTS-1:0][1:0][INDEX_W-1:0] macro_index;
  logic [CONTEXTS-1:0][1:0]              staged_valid;
  logic [CONTEXTS-1:0][1:0][BANKS-1:0]   staged_bank;
  logic [CONTEXTS-1:0][1:0][INDEX_W-1:0] staged_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= '0;
      macro_valid <= '0;
      staged_valid <= '0;
    end else begin
      access_valid <= grant;
      macro_valid <= access_valid;
      staged_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= grant_bank;
    access_index <= grant_index;
    macro_bank <= access_bank;
    macro_index <= access_index;
    staged_bank <= macro_bank;
    staged_index <= macro_index;
  end

  // Select the staged bank for each context
  logic [CONTEXTS-1:0][1:0][ENTRY_W-1:0] cross_data;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int k = 0; k < 2; k++) begin
        cross_data[c][k] = '0;
        for (int b = 0; b < BANKS; b++) begin
          cross_data[c][k] = cross_data[c][k] | ({ENTRY_W{staged_bank[c][k][b]}} & stage_word[b][ENTRY_W-1:0]);
        end
      end
    end
  end

  // Register the entries at each context's input
  logic [CONTEXTS-1:0][1:0] input_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= staged_valid;
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context_input
    for (genvar k = 0; k < 2; k++) begin : g_lane
      mts_clock_gate u_gate (
        .clk         (clk),
        .enable      (staged_valid[c][k]),
        .test_enable (scan_en),
        .gclk        (input_clk[c][k])
      );

      logic [INDEX_W-1:0]    index;
      logic [SORT_KEY_W-1:0] key;
      logic [HANDLE_W-1:0]   handle;

      always_ff @(posedge input_clk[c][k]) begin
        index <= staged_index[c][k];
        key <= cross_data[c][k][KEY_W-2:KEY_W-1-SORT_KEY_W];
        handle <= cross_data[c][k][ENTRY_W-1:KEY_W];
      end

      assign rd_index[c][k] = index;
      assign rd_key[c][k] = key;
      assign rd_handle[c][k] = handle;
    end
  end

endmodule
