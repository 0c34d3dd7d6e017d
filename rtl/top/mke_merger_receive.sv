// Merger receive buffer for one slice
module mke_merger_receive
  import mke_pkg::*;
#(
  parameter int ROWS = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic transfer_valid,
  input  logic transfer_count,
  input  logic [127:0] transfer_data,
  output logic credit,
  input  logic credit_enable,

  output logic head_valid,
  output logic [127:0] head_data,
  output logic [1:0] head_end,
  output logic [1:0] head_last,
  output logic skip,
  output logic pending_valid,
  output logic [63:0] pending_data,
  output logic pending_end,
  output logic pending_last,

  input  logic pop,
  input  logic consume_first
);

  localparam int POINTER_BITS = $clog2(ROWS);
  localparam int COUNT_BITS = $clog2(ROWS + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ROW = POINTER_BITS'(ROWS - 1);

  logic [127:0] row_data [ROWS];
  logic [1:0] row_end [ROWS];
  logic [1:0] row_last [ROWS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] control_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] owed;

  logic [4:0] remaining;
  logic row_pass_end;
  logic row_batch_end;

  logic [63:0] word [2];
  logic word_valid [2];
  logic word_end [2];
  logic word_last [2];
  logic [4:0] next_remaining;
  logic next_pass_end;
  logic next_batch_end;

  logic push;
  logic [127:0] push_data;
  logic [1:0] push_end;
  logic [1:0] push_last;
  logic half_only;
  logic pending_valid_flop;

  // Find row ends in the arriving words, two at most
  assign word[0] = transfer_data[63:0];
  assign word[1] = transfer_data[127:64];
  assign word_valid[0] = transfer_valid;
  assign word_valid[1] = transfer_valid && transfer_count;

  always_comb begin
    logic [4:0] left;
    logic pass_end;
    logic batch_end;
    left = remaining;
    pass_end = row_pass_end;
    batch_end = row_batch_end;
    for (int i = 0; i < 2; i++) begin
      word_end[i] = 1'b0;
      word_last[i] = 1'b0;
      if (word_valid[i]) begin
        if (left == '0) begin
          left = 5'($countones(word[i][COLUMNS-1:0]));
          pass_end = word[i][HDR_PASS_END];
          batch_end = word[i][HDR_BATCH_END];
        end else begin
          left = left - 5'd1;
        end
        word_end[i] = (left == '0) && (pass_end || batch_end);
        word_last[i] = (left == '0) && batch_end;
      end
    end
    next_remaining = left;
    next_pass_end = pass_end;
    next_batch_end = batch_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      row_pass_end <= 1'b0;
      row_batch_end <= 1'b0;
    end else begin
      remaining <= next_remaining;
      row_pass_end <= next_pass_end;
      row_batch_end <= next_batch_end;
    end
  end

  // Pair the words into rows, holding an odd word until its partner arrives
  always_comb begin
    push = 1'b0;
    half_only = 1'b0;
    push_data = {word[1], word[0]};
    push_end = {word_end[1], word_end[0]};
    push_last = {word_last[1], word_last[0]};
    if (transfer_valid) begin
      if (pending_valid_flop) begin
        push = 1'b1;
        push_data = {word[0], pending_data};
        push_end = {word_end[0], pending_end};
        push_last = {word_last[0], pending_last};
      end else begin
        push = transfer_count;
        half_only = !transfer_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_flop <= 1'b0;
    end else if (transfer_valid) begin
      pending_valid_flop <= pending_valid_flop ^ !transfer_count;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_valid) begin
      if (pending_valid_flop == transfer_count) begin
        pending_data <= transfer_count ? word[1] : word[0];
        pending_end <= transfer_count ? word_end[1] : word_end[0];
        pending_last <= transfer_count ? word_last[1] : word_last[0];
      end
    end
  end

  assign pending_valid = pending_valid_flop;

  // Keep the rows in a small FIFO
  always_ff @(posedge clk) begin
    if (push) begin
      row_data[write_pointer] <= push_data;
      row_end[write_pointer] <= push_end;
      row_last[write_pointer] <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      control_pointer <= '0;
      count <= '0;
      skip <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ROW) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ROW) ? '0 : read_pointer + 1'b1;
        control_pointer <= (control_pointer == LAST_ROW) ? '0 : control_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (pop) begin
        skip <= 1'b0;
      end else if (consume_first) begin
        skip <= 1'b1;
      end
    end
  end

  // Read the row flags through a copy of the read pointer, away from the wide data mux
  assign head_valid = count != '0;
  assign head_data = row_data[read_pointer];
  assign head_end = row_end[control_pointer];
  assign head_last = row_last[control_pointer];

  // Return a credit for each row that leaves and for each transfer that made no row,
  // one a cycle, the first of them in the cycle after it is freed. The slots owed
  // from reset wait until the slice is out of reset.
  logic [COUNT_BITS-1:0] freed;

  assign freed = owed + COUNT_BITS'(pop) + COUNT_BITS'(half_only);

  always_ff @(posedge clk) begin
    if (!rst_n || !credit_enable) begin
      owed <= COUNT_BITS'(ROWS);
      credit <= 1'b0;
    end else begin
      owed <= freed - COUNT_BITS'(freed != '0);
      credit <= freed != '0;
    end
  end

endmodule
