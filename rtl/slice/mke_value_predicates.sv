// Value predicates at the row end
module mke_value_predicates
  import mke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic row_load,
  input  logic [COLUMNS-1:0] row_load_column,
  input  logic [COLUMNS-1:0] row_found,
  input  logic [63:0] row_value [COLUMNS],
  input  logic [COLUMNS-1:0] row_value_null,
  input  logic row_empty,
  input  logic row_null_map,
  input  logic row_pass_end,
  input  logic row_batch_end,

  input  logic [63:0] active_lower [COLUMNS],
  input  logic [63:0] active_upper [COLUMNS],
  input  logic [COLUMNS-1:0] active_signed,

  input  logic result_done,
  output logic result_valid,
  output logic result_valid_next,
  output logic [COLUMNS-1:0] result_found,
  output logic [COLUMNS-1:0] result_pass,
  output logic [COLUMNS-1:0] result_null,
  output logic result_empty,
  output logic result_null_map,
  output logic result_pass_end,
  output logic result_batch_end,
  output logic [63:0] result_value [COLUMNS]
);

  logic [COLUMNS-1:0] result_value_null;
  logic [COLUMNS-1:0] in_range;

  // Hold the row's columns while the assembler writes them and the next row is captured
  for (genvar c = 0; c < COLUMNS; c++) begin : g_hold
    always_ff @(posedge clk) begin
      if (row_load_column[c]) begin
        result_found[c] <= row_found[c];
        result_value[c] <= row_value[c];
        result_value_null[c] <= row_value_null[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      result_empty <= row_empty;
      result_null_map <= row_null_map;
      result_pass_end <= row_pass_end;
      result_batch_end <= row_batch_end;
    end
  end

  assign result_valid_next = row_load | (result_valid & ~result_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_valid_next;
    end
  end

  // Tell whether a is at most b, as a tree of less and equal pairs so that the compare stays six levels deep
  function automatic logic at_most(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] less;
    logic [63:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int width = 1; width < 64; width = width * 2) begin
      for (int i = 0; i < 64; i = i + 2 * width) begin
        less[i] = less[i + width] | (equal[i + width] & less[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    return less[0] | equal[0];
  endfunction

  // Compare each value with its bounds, whose sign bits are already flipped for a signed column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_range
    logic [63:0] value_key;

    assign value_key = {result_value[c][63] ^ active_signed[c], result_value[c][62:0]};
    assign in_range[c] = at_most(active_lower[c], value_key) & at_most(value_key, active_upper[c]);
  end

  // Form the masks
  assign result_pass = result_found & ~result_value_null & in_range & {COLUMNS{~result_null_map}};
  assign result_null = result_found & result_value_null;

endmodule
