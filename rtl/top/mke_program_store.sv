// Query program store
module mke_program_store
  import mke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic write_valid,
  input  logic write_half,
  input  logic [5:0] write_index,
  input  logic [255:0] write_key,
  input  logic [63:0] write_lower,
  input  logic [63:0] write_upper,
  input  logic [5:0] write_length,
  input  logic write_signed,
  input  logic count_valid,
  input  logic [6:0] count_keys,

  output logic [6:0] keys [2],

  input  logic [SLICES-1:0] request,
  input  logic [SLICES-1:0] request_half,
  input  logic [PASS_BITS-1:0] request_pass [SLICES],

  output logic [SLICES-1:0] column_valid,
  output logic [4:0] column,
  output logic [255:0] column_key [2],
  output logic [5:0] column_length,
  output logic [63:0] column_lower [2],
  output logic [63:0] column_upper [2],
  output logic column_signed,
  output logic [6:0] column_keys
);

  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam logic [COLUMN_BITS-1:0] LAST_COLUMN = COLUMN_BITS'(COLUMNS - 1);

  logic [5:0] lengths [2][MAX_KEYS];
  logic [MAX_KEYS-1:0] signs [2];

  logic [SLICES-1:0] waiting;
  logic [SLICES-1:0] waiting_half;
  logic [6:0] waiting_base [SLICES];
  logic [1:0] next_slice;

  logic busy;
  logic [1:0] serve_slice;
  logic serve_half;
  logic [6:0] serve_query;
  logic [COLUMN_BITS-1:0] serve_column;
  logic issue;
  logic [5:0] query;
  logic [5:0] address;
  logic active;
  logic grant;
  logic [1:0] grant_slice;

  logic read_valid;
  logic [1:0] read_slice;
  logic read_half;
  logic [COLUMN_BITS-1:0] read_column;
  logic [5:0] read_length;
  logic read_signed;
  logic [6:0] read_keys;

  logic [255:0] key_data [2];
  logic [63:0] lower_data;
  logic [63:0] upper_data;
  logic [6:0] bound_address;

  // Register the writes to the flop tables, with the entry decoded
  // The loader's write strobe and half select fan out to the macros as well, so the
  // tables take a decoded copy a cycle later. No column fetch reads a half that early
  // after its program is written.
  localparam int TABLE_ROWS = 2 * MAX_KEYS / 8;

  logic [TABLE_ROWS-1:0] table_row;
  logic [7:0] table_column;
  logic table_half;
  logic [5:0] table_length;
  logic table_signed;
  logic table_count_valid;
  logic [6:0] table_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_row <= '0;
      table_count_valid <= 1'b0;
    end else begin
      for (int r = 0; r < TABLE_ROWS; r++) begin
        table_row[r] <= write_valid && ({write_half, write_index[5:3]} == 4'(r));
      end
      table_count_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      table_column[c] <= write_index[2:0] == 3'(c);
    end
    table_half <= write_half;
    table_length <= write_length;
    table_signed <= write_signed;
    table_count <= count_keys;
  end

  // Store lengths, signs and key counts in flops
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < MAX_KEYS; i++) begin
        if (table_row[h * MAX_KEYS / 8 + i / 8] && table_column[i % 8]) begin
          lengths[h][i] <= table_length;
          signs[h][i] <= table_signed;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keys[0] <= '0;
      keys[1] <= '0;
    end else if (table_count_valid) begin
      keys[table_half] <= table_count;
    end
  end

  // Queue one request per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (request[s]) begin
          waiting[s] <= 1'b1;
        end else if (grant && grant_slice == 2'(s)) begin
          waiting[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (request[s]) begin
        waiting_half[s] <= request_half[s];
        waiting_base[s] <= 7'(request_pass[s]) * 7'(COLUMNS);
      end
    end
  end

  // Pick the next waiting slice round robin
  always_comb begin
    grant_slice = next_slice;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (waiting[2'(next_slice + 2'(k))]) begin
        grant_slice = 2'(next_slice + 2'(k));
      end
    end
  end

  assign grant = !busy && (waiting != '0);

  // Step through the columns, pausing while a program is written to the bound macros
  assign issue = busy && !write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      next_slice <= '0;
      serve_column <= '0;
    end else if (grant) begin
      busy <= 1'b1;
      next_slice <= grant_slice + 2'd1;
      serve_column <= '0;
    end else if (issue) begin
      serve_column <= serve_column + 1'b1;
      if (serve_column == LAST_COLUMN) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      serve_slice <= grant_slice;
      serve_half <= waiting_half[grant_slice];
    end
  end

  // Count the key number alongside the column, starting from the pass's first key
  always_ff @(posedge clk) begin
    if (grant) begin
      serve_query <= waiting_base[grant_slice];
    end else if (issue) begin
      serve_query <= serve_query + 1'b1;
    end
  end

  assign query = serve_query[5:0];
  assign address = write_valid ? write_index : query;
  assign active = serve_query < keys[serve_half];
  assign bound_address = write_valid ? {write_half, write_index} : {serve_half, query};

  // Read the macros, then register the column for the slices
  mke_sram_64x256 u_key_half0 (
    .clk(clk),
    .enable((write_valid && !write_half) || (issue && !serve_half)),
    .write(write_valid),
    .address(address),
    .write_data(write_key),
    .read_data(key_data[0])
  );

  mke_sram_64x256 u_key_half1 (
    .clk(clk),
    .enable((write_valid && write_half) || (issue && serve_half)),
    .write(write_valid),
    .address(address),
    .write_data(write_key),
    .read_data(key_data[1])
  );

  mke_sram_128x64 u_lower (
    .clk(clk),
    .enable(write_valid || issue),
    .write(write_valid),
    .address(bound_address),
    .write_data(write_lower),
    .read_data(lower_data)
  );

  mke_sram_128x64 u_upper (
    .clk(clk),
    .enable(write_valid || issue),
    .write(write_valid),
    .address(bound_address),
    .write_data(write_upper),
    .read_data(upper_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_slice <= serve_slice;
      read_half <= serve_half;
      read_column <= serve_column;
      read_length <= active ? lengths[serve_half][query] : 6'd63;
      read_signed <= active && signs[serve_half][query];
      read_keys <= keys[serve_half];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        column_valid[s] <= read_valid && read_slice == 2'(s);
      end
    end
  end

  // Load the column registers every cycle, since the slices sample them only under
  // column_valid. An inactive column has length 63 and never hits, so its key and
  // bounds are left as read. Each column of slices gets its own copy of the wide
  // fields, which halves the load of every register.
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      column_key[side] <= key_data[read_half];
      column_lower[side] <= lower_data;
      column_upper[side] <= upper_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      column <= 5'(read_column);
      column_length <= read_length;
      column_signed <= read_signed;
      column_keys <= read_keys;
    end
  end

endmodule
