// Queue read arbiter
module mts_bank_arbiter
  import mts_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [CONTEXTS-1:0][ENTRIES-1:0]      read_want,
  input  logic [CONTEXTS-1:0][SLOT_W-1:0]       read_slot,
  input  logic [BANKS-1:0]                      bank_write,
  output logic [CONTEXTS-1:0][1:0]              grant,
  output logic [CONTEXTS-1:0][1:0][INDEX_W-1:0] grant_index,
  output logic [CONTEXTS-1:0][1:0][BANKS-1:0]   grant_bank,
  output logic [BANKS-1:0]                      bank_read,
  output logic [BANKS-1:0][7:0]                 bank_read_row
);

  localparam int ROWS = ENTRIES / BANKS;
  localparam int ROW_W = $clog2(ROWS);
  localparam int BANK_W = $clog2(BANKS);
  localparam int CONTEXT_W = $clog2(CONTEXTS);
  localparam int SCAN_STEP = BANKS / CONTEXTS;

  // Fold each want mask into bank columns
  logic [CONTEXTS-1:0][BANKS-1:0]            column_want;
  logic [CONTEXTS-1:0][BANKS-1:0][ROW_W-1:0] column_row;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int j = 0; j < BANKS; j++) begin
        column_want[c][j] = 1'b0;
        column_row[c][j] = ROW_W'(ROWS - 1);
        for (int k = ROWS - 1; k >= 0; k--) begin
          column_want[c][j] = column_want[c][j] | read_want[c][k * BANKS + j];
          if (read_want[c][k * BANKS + j]) begin
            column_row[c][j] = ROW_W'(k);
          end
        end
      end
    end
  end

  // Rotate columns onto banks by the slot
  logic [CONTEXTS-1:0][BANKS-1:0]              bank_want;
  logic [CONTEXTS-1:0][BANKS-1:0][INDEX_W-1:0] bank_index;
  logic [CONTEXTS-1:0][BANKS-1:0][7:0]         bank_row;
  logic [BANK_W-1:0]                           column;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        column = BANK_W'(b) - read_slot[c][BANK_W-1:0];
        bank_want[c][b] = column_want[c][column];
        bank_index[c][b] = {column_row[c][column], column};
        bank_row[c][b] = {read_slot[c], column_row[c][column]};
      end
    end
  end

  // Offer each context two free banks
  // Each context starts its scan at a different bank, so that offers of rays with the same slot rotation spread out.
  logic [CONTEXTS-1:0][BANKS-1:0]      free_want;
  logic [CONTEXTS-1:0][BANKS-1:0]      scan_want;
  logic [CONTEXTS-1:0][1:0][BANKS-1:0] scan_pick;
  logic [CONTEXTS-1:0][1:0][BANKS-1:0] offer;
  logic                                seen_one;
  logic                                seen_two;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      free_want[c] = bank_want[c] & ~bank_write;
      for (int i = 0; i < BANKS; i++) begin
        scan_want[c][i] = free_want[c][(i + SCAN_STEP * c) % BANKS];
      end
      seen_one = 1'b0;
      seen_two = 1'b0;
      for (int i = 0; i < BANKS; i++) begin
        scan_pick[c][0][i] = scan_want[c][i] & ~seen_one;
        scan_pick[c][1][i] = scan_want[c][i] & seen_one & ~seen_two;
        seen_two = seen_two | (seen_one & scan_want[c][i]);
        seen_one = seen_one | scan_want[c][i];
      end
      for (int i = 0; i < BANKS; i++) begin
        offer[c][0][(i + SCAN_STEP * c) % BANKS] = scan_pick[c][0][i];
        offer[c][1][(i + SCAN_STEP * c) % BANKS] = scan_pick[c][1][i];
      end
    end
  end

  // Rotate the context priority every cycle
  logic [CONTEXT_W-1:0] pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  // Decode which contexts rank above each context
  logic [CONTEXTS-1:0][CONTEXTS-1:0] ahead;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int d = 0; d < CONTEXTS; d++) begin
        ahead[c][d] = CONTEXT_W'(d - pointer) < CONTEXT_W'(c - pointer);
      end
    end
  end

  // Award each bank to its first offered context
  logic [BANKS-1:0][CONTEXTS-1:0] request;
  logic [BANKS-1:0][CONTEXTS-1:0] award;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        request[b][c] = offer[c][0][b] | offer[c][1][b];
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        award[b][c] = request[b][c] & ~|(request[b] & ahead[c]);
      end
    end
  end

  // Drive grants and bank read addresses
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int k = 0; k < 2; k++) begin
        grant[c][k] = 1'b0;
        grant_index[c][k] = '0;
        grant_bank[c][k] = offer[c][k];
        for (int b = 0; b < BANKS; b++) begin
          grant[c][k] = grant[c][k] | (offer[c][k][b] & award[b][c]);
          grant_index[c][k] = grant_index[c][k] | ({INDEX_W{offer[c][k][b]}} & bank_index[c][b]);
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = |award[b];
      bank_read_row[b] = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        bank_read_row[b] = bank_read_row[b] | ({8{award[b][c]}} & bank_row[c][b]);
      end
    end
  end

endmodule
