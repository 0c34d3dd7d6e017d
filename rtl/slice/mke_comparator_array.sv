// Comparator array with first-match capture
module mke_comparator_array
  import mke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic stall_control,
  input  logic [KEY_COPIES-1:0] stall_group,

  input  logic shadow_write,
  input  logic [4:0] shadow_column,
  input  logic [255:0] shadow_key_in,
  input  logic [5:0] shadow_length_in,
  input  logic [63:0] shadow_lower_in,
  input  logic [63:0] shadow_upper_in,
  input  logic shadow_signed_in,
  input  logic key_copy,

  input  logic key_valid,
  input  logic key_half,
  input  logic [FLAG_BITS-1:0] key_flags,
  input  logic [255:0] key [KEY_COPIES],
  input  logic [5:0] key_length [KEY_COPIES],
  input  logic [KEY_COPIES-1:0] key_keyed,
  input  logic [63:0] value_read_data [2],

  output logic hit_valid_next,
  output logic hit_row_end_next,

  output logic row_load,
  output logic [COLUMNS-1:0] row_load_column,
  output logic [COLUMNS-1:0] row_found,
  output logic [63:0] row_value [COLUMNS],
  output logic [COLUMNS-1:0] row_value_null,
  output logic row_empty,
  output logic row_null_map,
  output logic row_pass_end,
  output logic row_batch_end,
  output logic bounds_copied,
  output logic release_valid,
  output logic release_half,

  output logic [63:0] active_lower [COLUMNS],
  output logic [63:0] active_upper [COLUMNS],
  output logic [COLUMNS-1:0] active_signed
);

  // Column keys over 32 bytes are stored as inactive, which no entry length code equals
  localparam logic [5:0] INACTIVE_LENGTH = 6'd63;

  // Hit register
  logic [COLUMNS-1:0] hit;
  logic hit_valid;
  logic hit_half;
  logic [FLAG_BITS-1:0] hit_flags;
  logic [63:0] hit_value;

  // Row state
  logic [COLUMNS-1:0] found;
  logic [63:0] captured_value [COLUMNS];
  logic [COLUMNS-1:0] captured_null;
  logic row_empty_seen;
  logic row_null_map_seen;
  logic row_copy_seen;

  logic capture;
  logic [COLUMNS-1:0] capture_enable;
  logic [5:0] stored_length;

  assign stored_length = (shadow_length_in > 6'd32) ? INACTIVE_LENGTH : shadow_length_in;

  // Predict the hit register for the stall
  assign hit_valid_next = stall_control ? hit_valid : key_valid;
  assign hit_row_end_next = stall_control ? hit_flags[FLAG_ROW_END] : key_flags[FLAG_ROW_END];

  // Register the hit stage controls and the value read alongside
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_half <= 1'b0;
      hit_flags <= '0;
    end else if (!stall_control) begin
      hit_valid <= key_valid;
      hit_half <= key_half;
      hit_flags <= key_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_control) begin
      hit_value <= value_read_data[key_half];
    end
  end

  assign capture = hit_valid & ~stall_control;

  // Copy the row end strobe per column group, since it loads the whole row register
  logic [KEY_COPIES-1:0] group_valid;
  logic [KEY_COPIES-1:0] group_row_end;

  for (genvar g = 0; g < KEY_COPIES; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
        group_row_end[g] <= 1'b0;
      end else if (!stall_group[g]) begin
        group_valid[g] <= key_valid;
        group_row_end[g] <= key_flags[FLAG_ROW_END];
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int GROUP = c * KEY_COPIES / COLUMNS;

    logic [255:0] shadow_key;
    logic [5:0] shadow_length;
    logic [63:0] shadow_lower;
    logic [63:0] shadow_upper;
    logic shadow_signed;
    logic [255:0] active_key;
    logic [5:0] active_length;
    logic match;
    logic hit_seen;
    logic enable;

    // Load the shadow set from the program fetch
    always_ff @(posedge clk) begin
      if (shadow_write && shadow_column == 5'(c)) begin
        shadow_key <= shadow_key_in;
        shadow_length <= stored_length;
        shadow_lower <= shadow_lower_in;
        shadow_upper <= shadow_upper_in;
        shadow_signed <= shadow_signed_in;
      end
    end

    // Copy keys at the pass boundary of the compare stage, bounds at that of the range stage
    always_ff @(posedge clk) begin
      if (key_copy) begin
        active_key <= shadow_key;
        active_length <= shadow_length;
      end
    end

    // Store the active bounds with the sign bit flipped for a signed column, so that an unsigned compare serves
    always_ff @(posedge clk) begin
      if (bounds_copied) begin
        active_lower[c] <= {shadow_lower[63] ^ shadow_signed, shadow_lower[62:0]};
        active_upper[c] <= {shadow_upper[63] ^ shadow_signed, shadow_upper[62:0]};
        active_signed[c] <= shadow_signed;
      end
    end

    // Compare length and key bytes, never for a marker or token, since the active set is unknown before the first program
    assign match = key_keyed[GROUP] & (key_length[GROUP] == active_length) & (key[GROUP] == active_key);

    always_ff @(posedge clk) begin
      if (!stall_group[GROUP]) begin
        hit[c] <= match;
      end
    end

    // Capture the value of the first hit in the row
    assign hit_seen = hit[c] & hit_valid;

    mke_capture_enable u_capture_enable (
      .hit(hit_seen),
      .found(found[c]),
      .enable(enable)
    );

    assign capture_enable[c] = enable;
    assign row_load_column[c] = group_valid[GROUP] & group_row_end[GROUP] & ~stall_group[GROUP];
    assign row_found[c] = found[c] | hit_seen;
    assign row_value[c] = enable ? hit_value : captured_value[c];
    assign row_value_null[c] = enable ? hit_flags[FLAG_VALUE_NULL] : captured_null[c];

    always_ff @(posedge clk) begin
      if (!stall_group[GROUP] && capture_enable[c]) begin
        captured_value[c] <= hit_value;
        captured_null[c] <= hit_flags[FLAG_VALUE_NULL];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        found[c] <= 1'b0;
      end else if (capture) begin
        found[c] <= row_found[c] & ~hit_flags[FLAG_ROW_END];
      end
    end
  end

  // Collect the row flags
  assign row_load = capture & hit_flags[FLAG_ROW_END];
  assign row_empty = row_empty_seen | hit_flags[FLAG_EMPTY_MAP];
  assign row_null_map = row_null_map_seen | hit_flags[FLAG_NULL_MAP];
  assign row_pass_end = hit_flags[FLAG_PASS_END];
  assign row_batch_end = hit_flags[FLAG_BATCH_END];
  assign bounds_copied = row_load & (row_copy_seen | hit_flags[FLAG_COPY]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_empty_seen <= 1'b0;
      row_null_map_seen <= 1'b0;
      row_copy_seen <= 1'b0;
    end else if (capture) begin
      row_empty_seen <= row_empty & ~hit_flags[FLAG_ROW_END];
      row_null_map_seen <= row_null_map & ~hit_flags[FLAG_ROW_END];
      row_copy_seen <= (row_copy_seen | hit_flags[FLAG_COPY]) & ~hit_flags[FLAG_ROW_END];
    end
  end

  // Free the half once its last word has left the memories
  assign release_valid = capture & hit_flags[FLAG_BATCH_END];
  assign release_half = hit_half;

endmodule
