// Merger header stage
module mke_header_stage
  import mke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [2:0] in_count,
  input  logic [63:0] in_words [4],
  input  logic [4:0] in_ones [4],
  input  logic [COLUMNS-1:0] in_active,
  input  logic [PASS_BITS-1:0] in_pass,
  input  logic in_end,
  input  logic in_last,
  input  logic in_half,

  output logic out_valid,
  output logic [2:0] out_count,
  output logic [63:0] out_words [4],
  output logic out_end,
  output logic out_done,
  output logic out_half
);

  logic [4:0] remaining;
  logic [4:0] next_remaining;
  logic header [4];
  logic [63:0] words [4];
  logic token;

  // Find the header lanes from the value counts of earlier headers. Lane i is a header
  // when the words before it finish a row, so each flag is a short sum of products
  // rather than a chain of decrements.
  logic [3:0] valid;
  logic [2:0] none;
  logic [1:0] one;
  logic two;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      valid[i] = 3'(i) < in_count;
    end
    for (int i = 0; i < 3; i++) begin
      none[i] = in_ones[i] == 5'd0;
    end
    for (int i = 0; i < 2; i++) begin
      one[i] = in_ones[i] == 5'd1;
    end
    two = in_ones[0] == 5'd2;
    header[0] = valid[0] && (remaining == 5'd0);
    header[1] = valid[1] && ((header[0] && none[0]) || (remaining == 5'd1));
    header[2] = valid[2] && ((header[1] && none[1]) || (header[0] && one[0]) || (remaining == 5'd2));
    header[3] = valid[3] && ((header[2] && none[2]) || (header[1] && one[1]) || (header[0] && two)
                             || (remaining == 5'd3));
  end

  // Count the values still to come after the last valid lane
  always_comb begin
    next_remaining = remaining - 5'(in_count);
    for (int j = 0; j < 4; j++) begin
      if (header[j]) begin
        next_remaining = in_ones[j] - 5'(in_count) + 5'(j) + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (in_valid) begin
      remaining <= next_remaining;
    end
  end

  // Rewrite headers: a null map nulls every active column and passes none
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [COLUMNS-1:0] found;
      logic [COLUMNS-1:0] passed;
      logic [COLUMNS-1:0] nulls;
      logic empty;
      logic null_map;
      found = in_words[i][HDR_FOUND +: COLUMNS];
      passed = in_words[i][HDR_PASS +: COLUMNS];
      nulls = in_words[i][HDR_NULL +: COLUMNS];
      empty = in_words[i][HDR_EMPTY];
      null_map = in_words[i][HDR_NULL_MAP];
      words[i] = in_words[i];
      if (header[i]) begin
        words[i] = '0;
        words[i][HDR_FOUND +: COLUMNS] = found;
        words[i][HDR_PASS +: COLUMNS] = null_map ? '0 : passed;
        words[i][HDR_NULL +: COLUMNS] = nulls | (null_map ? in_active : '0);
        words[i][HDR_EMPTY] = empty;
        words[i][HDR_PASS_NUMBER +: PASS_BITS] = in_pass;
      end
    end
  end

  // Drop the token of a rejected batch, which travels alone
  assign token = header[0] && in_words[0][HDR_BATCH_END] && !in_words[0][HDR_PASS_END];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_count <= '0;
    end else begin
      out_valid <= in_valid && !token;
      out_count <= (in_valid && !token) ? in_count : '0;
    end
  end

  always_ff @(posedge clk) begin
    out_words <= words;
    out_end <= in_end;
    out_done <= in_last;
    out_half <= in_half;
  end

endmodule
