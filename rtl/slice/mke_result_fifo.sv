// Result FIFO in two register-file banks
module mke_result_fifo (
  input  logic clk,
  input  logic rst_n,

  input  logic write_valid,
  input  logic write_pair,
  input  logic [63:0] write_first,
  input  logic [63:0] write_second,
  output logic space,
  output logic space_next,

  output logic [1:0] bank_write_enable,
  output logic [6:0] bank_write_address [2],
  output logic [63:0] bank_write_data [2],
  output logic [1:0] bank_read_enable,
  output logic [6:0] bank_read_address [2],
  input  logic [63:0] bank_read_data [2],

  input  logic credit,
  output logic out_valid,
  output logic out_pair,
  output logic [127:0] out_data,
  output logic empty
);

  // Room for one more pair of words in the 256-word FIFO
  localparam logic [8:0] PAIR_LIMIT = 9'd254;

  logic [8:0] reserve_pointer;
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] reserve_next;
  logic [8:0] read_next;
  logic [8:0] used;
  logic [8:0] used_next;
  logic [8:0] available;
  logic [7:0] credits;

  logic send;
  logic send_pair;
  logic read_valid;
  logic read_pair;
  logic read_swap;

  // Count words reserved by the assembler against words read
  assign used = reserve_pointer - read_pointer;
  assign space = (used <= PAIR_LIMIT);
  assign reserve_next = reserve_pointer + (write_valid ? (write_pair ? 9'd2 : 9'd1) : 9'd0);
  assign read_next = read_pointer + (send ? (send_pair ? 9'd2 : 9'd1) : 9'd0);
  assign used_next = reserve_next - read_next;
  assign space_next = (used_next <= PAIR_LIMIT);

  // Register the writes with word i in bank i mod 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_pointer <= '0;
      write_pointer <= '0;
      bank_write_enable <= '0;
    end else begin
      reserve_pointer <= reserve_next;
      write_pointer <= reserve_pointer;
      bank_write_enable[0] <= write_valid & (write_pair | ~reserve_pointer[0]);
      bank_write_enable[1] <= write_valid & (write_pair | reserve_pointer[0]);
    end
  end

  always_ff @(posedge clk) begin
    bank_write_address[0] <= reserve_pointer[7:1] + 7'(reserve_pointer[0]);
    bank_write_address[1] <= reserve_pointer[7:1];
    bank_write_data[0] <= reserve_pointer[0] ? write_second : write_first;
    bank_write_data[1] <= reserve_pointer[0] ? write_first : write_second;
  end

  // Send a pair when two words are written, or a lone word when no more are on the way
  assign available = write_pointer - read_pointer;
  assign send = (credits != '0) & ((available >= 9'd2) | ((available == 9'd1) & (reserve_pointer == write_pointer)));
  assign send_pair = (available >= 9'd2);

  assign bank_read_enable[0] = send & (send_pair | ~read_pointer[0]);
  assign bank_read_enable[1] = send & (send_pair | read_pointer[0]);
  assign bank_read_address[0] = read_pointer[7:1] + 7'(read_pointer[0]);
  assign bank_read_address[1] = read_pointer[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      credits <= '0;
      read_valid <= 1'b0;
      read_pair <= 1'b0;
      read_swap <= 1'b0;
      out_valid <= 1'b0;
      out_pair <= 1'b0;
    end else begin
      read_pointer <= read_next;
      credits <= credits + 8'(credit) - 8'(send);
      read_valid <= send;
      read_pair <= send_pair;
      read_swap <= read_pointer[0];
      out_valid <= read_valid;
      out_pair <= read_valid & read_pair;
    end
  end

  // Put the earlier word low and clear the unused half
  always_ff @(posedge clk) begin
    if (read_valid) begin
      out_data[63:0] <= read_swap ? bank_read_data[1] : bank_read_data[0];
      out_data[127:64] <= (read_swap ? bank_read_data[0] : bank_read_data[1]) & {64{read_pair}};
    end
  end

  assign empty = (reserve_pointer == read_pointer);

  // Check the credit count
  assert property (@(posedge clk) disable iff (!rst_n) credit |-> (credits != 8'hff) || send);

endmodule
