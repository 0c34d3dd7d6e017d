// Result record assembler
module mke_result_assembler
  import mke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic row_load,
  input  logic [COLUMNS-1:0] row_found,

  input  logic result_valid,
  input  logic result_valid_next,
  input  logic [COLUMNS-1:0] result_found,
  input  logic [COLUMNS-1:0] result_pass,
  input  logic [COLUMNS-1:0] result_null,
  input  logic result_empty,
  input  logic result_null_map,
  input  logic result_pass_end,
  input  logic result_batch_end,
  input  logic [63:0] result_value [COLUMNS],
  output logic result_done,

  input  logic space,
  input  logic space_next,
  output logic write_valid,
  output logic write_pair,
  output logic write_header,
  output logic [63:0] header,
  output logic [63:0] first_value,
  output logic [63:0] second_value,

  output logic accept_next
);

  logic [COLUMNS-1:0] pending;
  logic header_due;

  logic [COLUMNS-1:0] first_select;
  logic [COLUMNS-1:0] rest;
  logic [COLUMNS-1:0] second_select;
  logic [COLUMNS-1:0] taken;
  logic [COLUMNS-1:0] left;
  logic last;
  logic last_next;

  // Tell whether a mask has at most one or at most two bits set
  function automatic logic at_most(input logic [COLUMNS-1:0] mask, input int limit);
    int count;
    count = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      count = count + int'(mask[c]);
    end
    return count <= limit;
  endfunction

  // Pick the two lowest pending columns
  assign first_select = pending & (~pending + 1'b1);
  assign rest = pending & ~first_select;
  assign second_select = rest & (~rest + 1'b1);

  always_comb begin
    first_value = '0;
    second_value = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      first_value = first_value | (result_value[c] & {64{first_select[c]}});
      second_value = second_value | (result_value[c] & {64{second_select[c]}});
    end
  end

  // Build the boundary header
  always_comb begin
    header = '0;
    header[HDR_FOUND +: COLUMNS] = result_found;
    header[HDR_PASS +: COLUMNS] = result_pass;
    header[HDR_NULL +: COLUMNS] = result_null;
    header[HDR_EMPTY] = result_empty;
    header[HDR_NULL_MAP] = result_null_map;
    header[HDR_PASS_END] = result_pass_end;
    header[HDR_BATCH_END] = result_batch_end;
  end

  // Write the header and first value, then two values a cycle
  assign taken = header_due ? first_select : (first_select | second_select);
  assign left = pending & ~taken;
  assign last = (left == '0);

  assign write_valid = result_valid & space;
  assign write_pair = header_due ? (pending != '0) : (rest != '0);
  assign write_header = header_due;
  assign result_done = write_valid & last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      header_due <= 1'b0;
    end else if (row_load) begin
      pending <= row_found;
      header_due <= 1'b1;
    end else if (write_valid) begin
      pending <= left;
      header_due <= 1'b0;
    end
  end

  // Predict whether the row register can take a row end next cycle
  always_comb begin
    if (row_load) begin
      last_next = at_most(row_found, 1);
    end else if (write_valid) begin
      last_next = at_most(left, 2);
    end else if (header_due) begin
      last_next = at_most(pending, 1);
    end else begin
      last_next = at_most(pending, 2);
    end
  end

  assign accept_next = ~result_valid_next | (last_next & space_next);

endmodule
