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

  // Find the header lanes from the value counts of earlier headers
  always_comb begin
    logic [4:0] left;
    left = remaining;
    for (int i = 0; i < 4; i++) begin
      header[i] = 1'b0;
      if (3'(i) < in_count) begin
        header[i] = left == '0;
        left = header[i] ? in_ones[i] : left - 5'd1;
      end
    end
    next_remaining = left;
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
