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
  input  logic request_half [SLICES],
  input  logic [PASS_BITS-1:0] request_pass [SLICES],

  output logic [SLICES-1:0] column_valid,
  output logic [4:0] column,
  output logic [255:0] column_key,
  output logic [5:0] column_length,
  output logic [63:0] column_lower,
  output logic [63:0] column_upper,
  output logic column_signed,
  output logic [6:0] column_keys
);

  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam logic [COLUMN_BITS-1:0] LAST_COLUMN = COLUMN_BITS'(COLUMNS - 1);

  logic [5:0] lengths [2][MAX_KEYS];
  logic [MAX_KEYS-1:0] signs [2];

  logic [SLICES-1:0] waiting;
  logic waiting_half [SLICES];
  logic [PASS_BITS-1:0] waiting_pass [SLICES];
  logic [1:0] next_slice;

  logic busy;
  logic [1:0] serve_slice;
  logic serve_half;
  logic [PASS_BITS-1:0] serve_pass;
  logic [COLUMN_BITS-1:0] serve_column;
  logic issue;
  logic [7:0] query;
  logic [5:0] address;
  logic active;
  logic grant;
  logic [1:0] grant_slice;

  logic read_valid;
  logic [1:0] read_slice;
  logic read_half;
  logic [COLUMN_BITS-1:0] read_column;
  logic read_active;
  logic [5:0] read_length;
  logic read_signed;
  logic [6:0] read_keys;

  logic [255:0] key_data [2];
  logic [63:0] lower_data;
  logic [63:0] upper_data;
  logic [6:0] bound_address;

  // Store lengths, signs and key counts in flops
  always_ff @(posedge clk) begin
    if (write_valid) begin
      lengths[write_half][write_index] <= write_length;
      signs[write_half][write_index] <= write_signed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keys[0] <= '0;
      keys[1] <= '0;
    end else if (count_valid) begin
      keys[write_half] <= count_keys;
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
        waiting_pass[s] <= request_pass[s];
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
      serve_pass <= waiting_pass[grant_slice];
    end
  end

  assign query = 8'(serve_pass) * 8'(COLUMNS) + 8'(serve_column);
  assign address = write_valid ? write_index : query[5:0];
  assign active = query < 8'(keys[serve_half]);
  assign bound_address = write_valid ? {write_half, write_index} : {serve_half, query[5:0]};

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
      read_active <= active;
      read_length <= active ? lengths[serve_half][query[5:0]] : 6'd63;
      read_signed <= active && signs[serve_half][query[5:0]];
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

  always_ff @(posedge clk) begin
    if (read_valid) begin
      column <= 5'(read_column);
      column_key <= read_active ? key_data[read_half] : '0;
      column_lower <= read_active ? lower_data : '0;
      column_upper <= read_active ? upper_data : '0;
      column_length <= read_length;
      column_signed <= read_signed;
      column_keys <= read_keys;
    end
  end

endmodule
