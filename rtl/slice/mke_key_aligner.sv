// Key aligner
module mke_key_aligner
  import mke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic stall_control,
  input  logic stall_window,
  input  logic [KEY_COPIES-1:0] stall_key,

  input  logic entry_valid,
  input  logic entry_half,
  input  logic [7:0] entry_address,
  input  logic [11:0] entry_offset,
  input  logic [12:0] entry_length,
  input  logic entry_keyless,
  input  logic [FLAG_BITS-1:0] entry_flags,

  output logic [1:0] heap_read_enable,
  output logic [5:0] heap_even_address,
  output logic [5:0] heap_odd_address,
  input  logic [255:0] heap_even_data [2],
  input  logic [255:0] heap_odd_data [2],

  output logic value_read_enable,
  output logic value_read_half,
  output logic [7:0] value_read_address,

  output logic key_copy,
  output logic key_valid,
  output logic key_half,
  output logic [7:0] key_address,
  output logic [FLAG_BITS-1:0] key_flags,
  output logic [255:0] key [KEY_COPIES],
  output logic [5:0] key_length [KEY_COPIES],
  output logic [KEY_COPIES-1:0] key_keyed
);

  // Lengths over 32 bytes and keyless words get a code that no column holds
  localparam logic [5:0] NO_MATCH_LENGTH = 6'd33;

  // Stage 2, beside the heap banks' address registers
  logic s2_valid;
  logic s2_half;
  logic [7:0] s2_address;
  logic [3:0] s2_lower_select;
  logic [3:0] s2_upper_select;
  logic [4:0] s2_rotate;
  logic [31:0] s2_mask;
  logic [5:0] s2_length;
  logic s2_keyed;
  logic [FLAG_BITS-1:0] s2_flags;

  // Stage 3 window register
  logic s3_valid;
  logic s3_half;
  logic [7:0] s3_address;
  logic [4:0] s3_rotate [4];
  logic [31:0] s3_mask;
  logic [5:0] s3_length;
  logic s3_keyed;
  logic [FLAG_BITS-1:0] s3_flags;
  logic [511:0] s3_window;

  logic [6:0] word_index;
  logic [1:0] heap_enable;
  logic [6:0] s2_word_index;
  logic [1:0] s2_heap_enable;
  logic [31:0] byte_mask;
  logic [5:0] length_code;
  logic [255:0] lower_word;
  logic [255:0] upper_word;
  logic [255:0] aligned;

  // Address words w and w + 1 in the two banks, holding the stage 2 word under a stall
  assign word_index = stall_control ? s2_word_index : entry_offset[11:5];
  assign heap_enable = stall_control ? s2_heap_enable : {2{entry_valid & ~entry_keyless}} & {entry_half, ~entry_half};
  assign heap_odd_address = word_index[6:1];
  assign heap_even_address = word_index[6:1] + 6'(word_index[0]);
  assign heap_read_enable = heap_enable;

  // Build the byte mask and length code
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      byte_mask[k] = (entry_length > 13'(k));
    end
  end

  assign length_code = (entry_keyless || entry_length > 13'd32) ? NO_MATCH_LENGTH : entry_length[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_half <= 1'b0;
      s2_address <= '0;
      s2_heap_enable <= '0;
      s2_keyed <= 1'b0;
      s2_lower_select <= '0;
      s2_upper_select <= '0;
      s2_flags <= '0;
    end else if (!stall_control) begin
      s2_valid <= entry_valid;
      s2_half <= entry_half;
      s2_address <= entry_address;
      s2_heap_enable <= heap_enable;
      s2_keyed <= entry_valid & ~entry_keyless;
      s2_lower_select[0] <= ~entry_half & ~word_index[0];
      s2_lower_select[1] <= ~entry_half & word_index[0];
      s2_lower_select[2] <= entry_half & ~word_index[0];
      s2_lower_select[3] <= entry_half & word_index[0];
      s2_upper_select[0] <= ~entry_half & word_index[0];
      s2_upper_select[1] <= ~entry_half & ~word_index[0];
      s2_upper_select[2] <= entry_half & word_index[0];
      s2_upper_select[3] <= entry_half & ~word_index[0];
      s2_flags <= entry_valid ? entry_flags : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_control) begin
      s2_word_index <= word_index;
      s2_rotate <= entry_offset[4:0];
      s2_mask <= byte_mask;
      s2_length <= length_code;
    end
  end

  // Put word w low and word w + 1 high in the window
  assign lower_word = ({256{s2_lower_select[0]}} & heap_even_data[0])
                    | ({256{s2_lower_select[1]}} & heap_odd_data[0])
                    | ({256{s2_lower_select[2]}} & heap_even_data[1])
                    | ({256{s2_lower_select[3]}} & heap_odd_data[1]);
  assign upper_word = ({256{s2_upper_select[0]}} & heap_even_data[0])
                    | ({256{s2_upper_select[1]}} & heap_odd_data[0])
                    | ({256{s2_upper_select[2]}} & heap_even_data[1])
                    | ({256{s2_upper_select[3]}} & heap_odd_data[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_half <= 1'b0;
      s3_address <= '0;
      s3_flags <= '0;
      s3_keyed <= 1'b0;
    end else if (!stall_control) begin
      s3_valid <= s2_valid;
      s3_half <= s2_half;
      s3_address <= s2_address;
      s3_flags <= s2_flags;
      s3_keyed <= s2_keyed;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_control) begin
      s3_rotate <= '{4{s2_rotate}};
      s3_mask <= s2_mask;
      s3_length <= s2_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_window) begin
      s3_window <= {upper_word, lower_word};
    end
  end

  // Read the value alongside, so that it meets the hit register, holding the stage 4 word under a stall
  assign value_read_enable = stall_control ? key_valid : s3_valid;
  assign value_read_half = stall_control ? key_half : s3_half;
  assign value_read_address = stall_control ? key_address : s3_address;

  // Rotate by the byte offset and clear bytes at and above the length, with a rotate copy per 8 bytes
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      aligned[8 * k +: 8] = s3_window[8 * (int'(s3_rotate[k / 8]) + k) +: 8] & {8{s3_mask[k]}};
    end
  end

  // Copy the shadow keys into the active set as a new pass enters the compare stage
  assign key_copy = s3_valid & s3_flags[FLAG_COPY] & ~stall_control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_half <= 1'b0;
      key_address <= '0;
      key_flags <= '0;
    end else if (!stall_control) begin
      key_valid <= s3_valid;
      key_half <= s3_half;
      key_address <= s3_address;
      key_flags <= s3_flags;
    end
  end

  // Duplicate the key register for each column group
  for (genvar g = 0; g < KEY_COPIES; g++) begin : g_copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        key_keyed[g] <= 1'b0;
      end else if (!stall_key[g]) begin
        key_keyed[g] <= s3_keyed;
      end
    end

    always_ff @(posedge clk) begin
      if (!stall_key[g]) begin
        key[g] <= aligned;
        key_length[g] <= s3_length;
      end
    end
  end

endmodule
