// MKE constants
package mke_pkg;

  // Comparator columns in a slice, set from the first synthesis
  localparam int COLUMNS = 11;

  // Query keys in a program and passes over a batch
  localparam int MAX_KEYS = 64;
  localparam int MAX_PASSES = (MAX_KEYS + COLUMNS - 1) / COLUMNS;
  localparam int PASS_BITS = (MAX_PASSES > 1) ? $clog2(MAX_PASSES) : 1;

  // Batch limits
  localparam int MAX_WORDS = 256;
  localparam int MAX_HEAP_BEATS = 64;
  localparam int SLICES = 4;

  // Beat kinds on the slice load port
  localparam logic [1:0] LOAD_HEADER = 2'd0;
  localparam logic [1:0] LOAD_ENTRY = 2'd1;
  localparam logic [1:0] LOAD_VALUE = 2'd2;
  localparam logic [1:0] LOAD_HEAP = 2'd3;

  // Entry kinds
  localparam logic [1:0] KIND_ENTRY = 2'd0;
  localparam logic [1:0] KIND_NULL_MAP = 2'd1;
  localparam logic [1:0] KIND_EMPTY_MAP = 2'd2;

  // Header bit positions
  localparam int HDR_FOUND = 0;
  localparam int HDR_PASS = COLUMNS;
  localparam int HDR_NULL = 2 * COLUMNS;
  localparam int HDR_EMPTY = 3 * COLUMNS;
  localparam int HDR_NULL_MAP = 3 * COLUMNS + 1;
  localparam int HDR_PASS_END = 3 * COLUMNS + 2;
  localparam int HDR_BATCH_END = 3 * COLUMNS + 3;
  localparam int HDR_PASS_NUMBER = 3 * COLUMNS + 1;

  // Slice load buffer slots, sized for the credit round trip at one beat a cycle
  localparam int LOAD_SLOTS = 6;

  // Copies of the aligned key register, one per group of comparator columns
  localparam int KEY_COPIES = 4;

  // Flags that travel with a word through the slice pipeline
  localparam int FLAG_ROW_END = 0;
  localparam int FLAG_NULL_MAP = 1;
  localparam int FLAG_EMPTY_MAP = 2;
  localparam int FLAG_VALUE_NULL = 3;
  localparam int FLAG_PASS_END = 4;
  localparam int FLAG_BATCH_END = 5;
  localparam int FLAG_COPY = 6;
  localparam int FLAG_BITS = 7;

  // Scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 3;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

endpackage
