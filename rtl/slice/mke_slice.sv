// MKE slice
module mke_slice
  import mke_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic load_valid,
  input  logic [1:0] load_kind,
  input  logic [511:0] load_data,
  output logic load_credit,
  output logic prog_request,
  output logic prog_request_half,
  output logic [PASS_BITS-1:0] prog_request_pass,
  input  logic prog_valid,
  input  logic [4:0] prog_column,
  input  logic [255:0] prog_key,
  input  logic [5:0] prog_length,
  input  logic [63:0] prog_lower,
  input  logic [63:0] prog_upper,
  input  logic prog_signed,
  input  logic [6:0] prog_keys,
  input  logic [1:0] prog_invalidate,
  output logic res_valid,
  output logic res_count,
  output logic [127:0] res_data,
  input  logic res_credit,
  output logic stat_busy,
  // Scan inputs are connected when the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // Stall copies: sequencer, entry register, pipeline control, window, key groups, column groups
  localparam int STALL_SEQUENCER = 0;
  localparam int STALL_ENTRY = 1;
  localparam int STALL_CONTROL = 2;
  localparam int STALL_WINDOW = 3;
  localparam int STALL_KEY = 4;
  localparam int STALL_GROUP = STALL_KEY + KEY_COPIES;
  localparam int STALL_COPIES = STALL_GROUP + KEY_COPIES;

  // Input registers
  logic rst_n;
  logic load_valid_q;
  logic [1:0] load_kind_q;
  logic [511:0] load_data_q;
  logic prog_valid_q;
  logic [4:0] prog_column_q;
  logic [255:0] prog_key_q;
  logic [5:0] prog_length_q;
  logic [63:0] prog_lower_q;
  logic [63:0] prog_upper_q;
  logic prog_signed_q;
  logic [6:0] prog_keys_q;
  logic [1:0] prog_invalidate_q;
  logic res_credit_q;

  // Stall
  logic stall_next;
  logic stall [STALL_COPIES];
  logic [KEY_COPIES-1:0] stall_key;
  logic [KEY_COPIES-1:0] stall_group;

  // Loader
  logic start_valid;
  logic start_half;
  logic release_valid;
  logic release_half;
  logic [1:0] half_ready;
  logic [1:0] half_present;
  logic [1:0] half_occupied;
  logic [7:0] half_words_last [2];
  logic [1:0] half_program;
  logic [1:0] half_rejected;
  logic entry_write;
  logic entry_write_half;
  logic [7:0] entry_write_address;
  logic [31:0] entry_write_data;
  logic value_write;
  logic value_write_half;
  logic [7:0] value_write_address;
  logic [63:0] value_write_data;
  logic heap_write;
  logic heap_write_half;
  logic [5:0] heap_write_address;
  logic [511:0] heap_write_data;

  // Sequencer
  logic entry_read_enable;
  logic entry_read_half;
  logic [7:0] entry_read_address;
  logic [31:0] entry_read_data [2];
  logic entry_valid;
  logic entry_half;
  logic [7:0] entry_address;
  logic [11:0] entry_offset;
  logic [12:0] entry_length;
  logic entry_keyless;
  logic [FLAG_BITS-1:0] entry_flags;
  logic shadow_write;
  logic bounds_copied;
  logic request;
  logic request_half;
  logic [PASS_BITS-1:0] request_pass;

  // Aligner
  logic [1:0] heap_read_enable;
  logic [5:0] heap_even_address;
  logic [5:0] heap_odd_address;
  logic [255:0] heap_even_data [2];
  logic [255:0] heap_odd_data [2];
  logic value_read_enable;
  logic value_read_half;
  logic [7:0] value_read_address;
  logic [63:0] value_read_data [2];
  logic key_copy;
  logic key_valid;
  logic key_half;
  logic [7:0] key_address;
  logic [FLAG_BITS-1:0] key_flags;
  logic [255:0] key [KEY_COPIES];
  logic [5:0] key_length [KEY_COPIES];
  logic [KEY_COPIES-1:0] key_keyed;

  // Comparator array
  logic hit_valid_next;
  logic hit_row_end_next;
  logic row_load;
  logic [COLUMNS-1:0] row_load_column;
  logic [COLUMNS-1:0] row_found;
  logic [63:0] row_value [COLUMNS];
  logic [COLUMNS-1:0] row_value_null;
  logic row_empty;
  logic row_null_map;
  logic row_pass_end;
  logic row_batch_end;
  logic [63:0] active_lower [COLUMNS];
  logic [63:0] active_upper [COLUMNS];
  logic [COLUMNS-1:0] active_signed;

  // Predicates and assembler
  logic result_done;
  logic result_valid_next;
  logic result_valid;
  logic [COLUMNS-1:0] result_found;
  logic [COLUMNS-1:0] result_pass;
  logic [COLUMNS-1:0] result_null;
  logic result_empty;
  logic result_null_map;
  logic result_pass_end;
  logic result_batch_end;
  logic [63:0] result_value [COLUMNS];
  logic space;
  logic space_next;
  logic write_valid;
  logic write_pair;
  logic write_header;
  logic [63:0] header;
  logic [63:0] first_value;
  logic [63:0] second_value;
  logic accept_next;

  // Result FIFO
  logic [1:0] bank_write_enable;
  logic [6:0] bank_write_address [2];
  logic [63:0] bank_write_data [2];
  logic [1:0] bank_read_enable;
  logic [6:0] bank_read_address [2];
  logic [63:0] bank_read_data [2];
  logic fifo_empty;

  // Register the inputs
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
      prog_valid_q <= 1'b0;
      prog_invalidate_q <= '0;
      res_credit_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
      prog_valid_q <= prog_valid;
      prog_invalidate_q <= prog_invalidate;
      res_credit_q <= res_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    load_kind_q <= load_kind;
    load_data_q <= load_data;
    prog_column_q <= prog_column;
    prog_key_q <= prog_key;
    prog_length_q <= prog_length;
    prog_lower_q <= prog_lower;
    prog_upper_q <= prog_upper;
    prog_signed_q <= prog_signed;
    prog_keys_q <= prog_keys;
  end

  // Stall a cycle ahead when a row end would find the row register taken
  assign stall_next = hit_valid_next & hit_row_end_next & ~accept_next;

  for (genvar i = 0; i < STALL_COPIES; i++) begin : g_stall
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        stall[i] <= 1'b0;
      end else begin
        stall[i] <= stall_next;
      end
    end
  end

  for (genvar g = 0; g < KEY_COPIES; g++) begin : g_stall_group
    assign stall_key[g] = stall[STALL_KEY + g];
    assign stall_group[g] = stall[STALL_GROUP + g];
  end

  // Batch loader
  mke_slice_loader u_loader (
    .clk(clk_core),
    .rst_n(rst_n),
    .beat_valid(load_valid_q),
    .beat_kind(load_kind_q),
    .beat_data(load_data_q),
    .credit(load_credit),
    .start_valid(start_valid),
    .start_half(start_half),
    .release_valid(release_valid),
    .release_half(release_half),
    .half_ready(half_ready),
    .half_present(half_present),
    .half_occupied(half_occupied),
    .half_words_last(half_words_last),
    .half_program(half_program),
    .half_rejected(half_rejected),
    .entry_write(entry_write),
    .entry_write_half(entry_write_half),
    .entry_write_address(entry_write_address),
    .entry_write_data(entry_write_data),
    .value_write(value_write),
    .value_write_half(value_write_half),
    .value_write_address(value_write_address),
    .value_write_data(value_write_data),
    .heap_write(heap_write),
    .heap_write_half(heap_write_half),
    .heap_write_address(heap_write_address),
    .heap_write_data(heap_write_data)
  );

  // Entry sequencer
  mke_entry_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(rst_n),
    .stall(stall[STALL_SEQUENCER]),
    .stall_entry(stall[STALL_ENTRY]),
    .half_ready(half_ready),
    .half_present(half_present),
    .half_words_last(half_words_last),
    .half_program(half_program),
    .half_rejected(half_rejected),
    .start_valid(start_valid),
    .start_half(start_half),
    .read_enable(entry_read_enable),
    .read_half(entry_read_half),
    .read_address(entry_read_address),
    .read_data(entry_read_data),
    .entry_valid(entry_valid),
    .entry_half(entry_half),
    .entry_address(entry_address),
    .entry_offset(entry_offset),
    .entry_length(entry_length),
    .entry_keyless(entry_keyless),
    .entry_flags(entry_flags),
    .fetch_valid(prog_valid_q),
    .fetch_column(prog_column_q),
    .fetch_keys(prog_keys_q),
    .fetch_invalidate(prog_invalidate_q),
    .shadow_write(shadow_write),
    .bounds_copied(bounds_copied),
    .request(request),
    .request_half(request_half),
    .request_pass(request_pass)
  );

  assign prog_request = request;
  assign prog_request_half = request_half;
  assign prog_request_pass = request_pass;

  // Key aligner
  mke_key_aligner u_aligner (
    .clk(clk_core),
    .rst_n(rst_n),
    .stall_control(stall[STALL_CONTROL]),
    .stall_window(stall[STALL_WINDOW]),
    .stall_key(stall_key),
    .entry_valid(entry_valid),
    .entry_half(entry_half),
    .entry_address(entry_address),
    .entry_offset(entry_offset),
    .entry_length(entry_length),
    .entry_keyless(entry_keyless),
    .entry_flags(entry_flags),
    .heap_read_enable(heap_read_enable),
    .heap_even_address(heap_even_address),
    .heap_odd_address(heap_odd_address),
    .heap_even_data(heap_even_data),
    .heap_odd_data(heap_odd_data),
    .value_read_enable(value_read_enable),
    .value_read_half(value_read_half),
    .value_read_address(value_read_address),
    .key_copy(key_copy),
    .key_valid(key_valid),
    .key_half(key_half),
    .key_address(key_address),
    .key_flags(key_flags),
    .key(key),
    .key_length(key_length),
    .key_keyed(key_keyed)
  );

  // Comparator array
  mke_comparator_array u_columns (
    .clk(clk_core),
    .rst_n(rst_n),
    .stall_control(stall[STALL_CONTROL]),
    .stall_group(stall_group),
    .shadow_write(shadow_write),
    .shadow_column(prog_column_q),
    .shadow_key_in(prog_key_q),
    .shadow_length_in(prog_length_q),
    .shadow_lower_in(prog_lower_q),
    .shadow_upper_in(prog_upper_q),
    .shadow_signed_in(prog_signed_q),
    .key_copy(key_copy),
    .key_valid(key_valid),
    .key_half(key_half),
    .key_flags(key_flags),
    .key(key),
    .key_length(key_length),
    .key_keyed(key_keyed),
    .value_read_data(value_read_data),
    .hit_valid_next(hit_valid_next),
    .hit_row_end_next(hit_row_end_next),
    .row_load(row_load),
    .row_load_column(row_load_column),
    .row_found(row_found),
    .row_value(row_value),
    .row_value_null(row_value_null),
    .row_empty(row_empty),
    .row_null_map(row_null_map),
    .row_pass_end(row_pass_end),
    .row_batch_end(row_batch_end),
    .bounds_copied(bounds_copied),
    .release_valid(release_valid),
    .release_half(release_half),
    .active_lower(active_lower),
    .active_upper(active_upper),
    .active_signed(active_signed)
  );

  // Value predicates
  mke_value_predicates u_predicates (
    .clk(clk_core),
    .rst_n(rst_n),
    .row_load(row_load),
    .row_load_column(row_load_column),
    .row_found(row_found),
    .row_value(row_value),
    .row_value_null(row_value_null),
    .row_empty(row_empty),
    .row_null_map(row_null_map),
    .row_pass_end(row_pass_end),
    .row_batch_end(row_batch_end),
    .active_lower(active_lower),
    .active_upper(active_upper),
    .active_signed(active_signed),
    .result_done(result_done),
    .result_valid(result_valid),
    .result_valid_next(result_valid_next),
    .result_found(result_found),
    .result_pass(result_pass),
    .result_null(result_null),
    .result_empty(result_empty),
    .result_null_map(result_null_map),
    .result_pass_end(result_pass_end),
    .result_batch_end(result_batch_end),
    .result_value(result_value)
  );

  // Result assembler
  mke_result_assembler u_assembler (
    .clk(clk_core),
    .rst_n(rst_n),
    .row_load(row_load),
    .row_found(row_found),
    .result_valid(result_valid),
    .result_valid_next(result_valid_next),
    .result_found(result_found),
    .result_pass(result_pass),
    .result_null(result_null),
    .result_empty(result_empty),
    .result_null_map(result_null_map),
    .result_pass_end(result_pass_end),
    .result_batch_end(result_batch_end),
    .result_value(result_value),
    .result_done(result_done),
    .space(space),
    .space_next(space_next),
    .write_valid(write_valid),
    .write_pair(write_pair),
    .write_header(write_header),
    .header(header),
    .first_value(first_value),
    .second_value(second_value),
    .accept_next(accept_next)
  );

  // Result FIFO
  mke_result_fifo u_result_fifo (
    .clk(clk_core),
    .rst_n(rst_n),
    .write_valid(write_valid),
    .write_pair(write_pair),
    .write_header(write_header),
    .header(header),
    .first_value(first_value),
    .second_value(second_value),
    .space(space),
    .space_next(space_next),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .credit(res_credit_q),
    .out_valid(res_valid),
    .out_pair(res_count),
    .out_data(res_data),
    .empty(fifo_empty)
  );

  // Entry tables, one per half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic entry_write_here;
    logic value_write_here;
    logic heap_write_here;

    assign entry_write_here = entry_write & (entry_write_half == 1'(h));
    assign value_write_here = value_write & (value_write_half == 1'(h));
    assign heap_write_here = heap_write & (heap_write_half == 1'(h));

    if (h == 0) begin : g_half0
      mke_sram_256x32 u_entry_table0 (
        .clk(clk_core),
        .enable(entry_write_here | (entry_read_enable & (entry_read_half == 1'b0))),
        .write(entry_write_here),
        .address(entry_write_here ? entry_write_address : entry_read_address),
        .write_data(entry_write_data),
        .read_data(entry_read_data[0])
      );

      mke_sram_64x256 u_heap_even0 (
        .clk(clk_core),
        .enable(heap_write_here | heap_read_enable[0]),
        .write(heap_write_here),
        .address(heap_write_here ? heap_write_address : heap_even_address),
        .write_data(heap_write_data[255:0]),
        .read_data(heap_even_data[0])
      );

      mke_sram_64x256 u_heap_odd0 (
        .clk(clk_core),
        .enable(heap_write_here | heap_read_enable[0]),
        .write(heap_write_here),
        .address(heap_write_here ? heap_write_address : heap_odd_address),
        .write_data(heap_write_data[511:256]),
        .read_data(heap_odd_data[0])
      );

      mke_sram_256x64 u_value_table0 (
        .clk(clk_core),
        .enable(value_write_here | (value_read_enable & (value_read_half == 1'b0))),
        .write(value_write_here),
        .address(value_write_here ? value_write_address : value_read_address),
        .write_data(value_write_data),
        .read_data(value_read_data[0])
      );
    end else begin : g_half1
      mke_sram_256x32 u_entry_table1 (
        .clk(clk_core),
        .enable(entry_write_here | (entry_read_enable & (entry_read_half == 1'b1))),
        .write(entry_write_here),
        .address(entry_write_here ? entry_write_address : entry_read_address),
        .write_data(entry_write_data),
        .read_data(entry_read_data[1])
      );

      mke_sram_64x256 u_heap_even1 (
        .clk(clk_core),
        .enable(heap_write_here | heap_read_enable[1]),
        .write(heap_write_here),
        .address(heap_write_here ? heap_write_address : heap_even_address),
        .write_data(heap_write_data[255:0]),
        .read_data(heap_even_data[1])
      );

      mke_sram_64x256 u_heap_odd1 (
        .clk(clk_core),
        .enable(heap_write_here | heap_read_enable[1]),
        .write(heap_write_here),
        .address(heap_write_here ? heap_write_address : heap_odd_address),
        .write_data(heap_write_data[511:256]),
        .read_data(heap_odd_data[1])
      );

      mke_sram_256x64 u_value_table1 (
        .clk(clk_core),
        .enable(value_write_here | (value_read_enable & (value_read_half == 1'b1))),
        .write(value_write_here),
        .address(value_write_here ? value_write_address : value_read_address),
        .write_data(value_write_data),
        .read_data(value_read_data[1])
      );
    end
  end

  // Result FIFO banks, word i in bank i mod 2
  mke_regfile_128x64 u_result_bank0 (
    .clk(clk_core),
    .write_enable(bank_write_enable[0]),
    .write_address(bank_write_address[0]),
    .write_data(bank_write_data[0]),
    .read_enable(bank_read_enable[0]),
    .read_address(bank_read_address[0]),
    .read_data(bank_read_data[0])
  );

  mke_regfile_128x64 u_result_bank1 (
    .clk(clk_core),
    .write_enable(bank_write_enable[1]),
    .write_address(bank_write_address[1]),
    .write_data(bank_write_data[1]),
    .read_enable(bank_read_enable[1]),
    .read_address(bank_read_address[1]),
    .read_data(bank_read_data[1])
  );

  // Report a batch held or records still inside
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= (half_occupied != '0) | result_valid | ~fifo_empty;
    end
  end

  // Leave scan to insertion after synthesis
  assign scan_out = '0;

  // Check that the hit register loads word i five cycles after the entry table reads it
  assert property (@(posedge clk_core) disable iff (!rst_n)
    $past(entry_read_enable && !stall[STALL_SEQUENCER], 5)
    && !$past(stall[STALL_CONTROL], 4) && !$past(stall[STALL_CONTROL], 3)
    && !$past(stall[STALL_CONTROL], 2) && !$past(stall[STALL_CONTROL], 1) && !stall[STALL_CONTROL]
    |-> key_valid && key_address == $past(entry_read_address, 5));

  // Check that a row end never meets a taken row register
  assert property (@(posedge clk_core) disable iff (!rst_n) row_load |-> !result_valid || result_done);

endmodule
