// Sorter constants
package mts_pkg;

  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int EPOCH_W = 2;
  localparam int ENTRIES = 32;
  localparam int INDEX_W = 5;
  localparam int COUNT_W = 6;
  localparam int CONTEXTS = 4;
  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int KEY_W = 32;

  // Bits of a key and of a distance that can decide a compare
  // A key has bit 31 and its low byte clear, so key > d and d < key depend only on key[30:8] and d[31:8].
  localparam int SORT_KEY_W = 23;
  localparam int DIST_W = 24;

  localparam int HANDLE_W = 24;
  localparam int RF_W = 24;
  localparam int BOX_W = 56;

  // Emitted entry: {handle, key[30:8], index, epoch, slot}
  localparam int EMIT_W = HANDLE_W + SORT_KEY_W + INDEX_W + EPOCH_W + SLOT_W;

  // Beat tag carried through the lanes: {drop, last, first, epoch, slot}
  localparam int TAG_W = 11;

  // Cycles from a bank read grant to the entry at the context's input register
  localparam int READ_LATENCY = 4;

  // Retire reasons
  localparam logic [1:0] REASON_EXHAUSTED = 2'd0;
  localparam logic [1:0] REASON_ABORTED = 2'd1;
  localparam logic [1:0] REASON_OVERFLOWED = 2'd2;

  // Slot states
  localparam logic [1:0] SLOT_IDLE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_SORTING = 2'd2;

endpackage
