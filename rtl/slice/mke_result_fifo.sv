// Result FIFO in two register-file banks
module mke_result_fifo (
  input  logic clk,
  input  logic rst_n,

  input  logic write_valid,
  input  logic write_pair,
  input  logic write_header,
  input  logic [63:0] header,
  input  logic [63:0] first_value,
  input  logic [63:0] second_value,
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

  // Room for a pair now, and for a pair next cycle whatever is written now
  localparam logic [8:0] PAIR_LIMIT = 9'd254;
  localparam logic [8:0] PAIR_LIMIT_NEXT = 9'd252;

  logic [7:0] reserve_pointer;
  logic [7:0] read_pointer;
  logic [8:0] used;
  logic [8:0] available;
  logic [7:0] credits;
  logic [1:0] reserved;
  logic [1:0] written;
  logic [1:0] read;

  logic [63:0] header_q;
  logic [63:0] first_value_q;
  logic [63:0] second_value_q;
  logic [3:0] header_select;
  logic [63:0] write_first_q;
  logic [63:0] write_second_q;
  logic [3:0] write_swap;
  logic send;
  logic send_pair;
  logic read_valid;
  logic read_pair;

  // Count words reserved by the assembler and words written, against words read
  assign space = (used <= PAIR_LIMIT);
  assign space_next = (used <= PAIR_LIMIT_NEXT);
  assign reserved = write_valid ? (write_pair ? 2'd2 : 2'd1) : 2'd0;
  assign written = 2'(bank_write_enable[0]) + 2'(bank_write_enable[1]);
  assign read = send ? (send_pair ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
      available <= '0;
    end else begin
      reserve_pointer <= reserve_pointer + 8'(reserved);
      read_pointer <= read_pointer + 8'(read);
      used <= used + 9'(reserved) - 9'(read);
      available <= available + 9'(written) - 9'(read);
    end
  end

  // Register the writes with word i in bank i mod 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_enable <= '0;
    end else begin
      bank_write_enable[0] <= write_valid & (write_pair | ~reserve_pointer[0]);
      bank_write_enable[1] <= write_valid & (write_pair | reserve_pointer[0]);
    end
  end

  always_ff @(posedge clk) begin
    bank_write_address[0] <= reserve_pointer[7:1] + 7'(reserve_pointer[0]);
    bank_write_address[1] <= reserve_pointer[7:1];
    header_q <= header;
    first_value_q <= first_value;
    second_value_q <= second_value;
    header_select <= {4{write_header}};
    write_swap <= {4{reserve_pointer[0]}};
  end

  // Order and swap the words behind the register, to keep the muxes off the range compare path
  for (genvar i = 0; i < 2; i++) begin : g_write
    assign write_first_q[32 * i +: 32] = header_select[i] ? header_q[32 * i +: 32] : first_value_q[32 * i +: 32];
    assign write_second_q[32 * i +: 32] = header_select[2 + i] ? first_value_q[32 * i +: 32] : second_value_q[32 * i +: 32];
    assign bank_write_data[0][32 * i +: 32] = write_swap[i] ? write_second_q[32 * i +: 32] : write_first_q[32 * i +: 32];
    assign bank_write_data[1][32 * i +: 32] = write_swap[2 + i] ? write_first_q[32 * i +: 32] : write_second_q[32 * i +: 32];
  end

  // Send a pair when two words are written, or a lone word when no more are on the way
  assign send_pair = (available >= 9'd2);
  assign send = (credits != '0) & (send_pair | ((available == 9'd1) & (bank_write_enable == '0)));

  assign bank_read_enable[0] = send & (send_pair | ~read_pointer[0]);
  assign bank_read_enable[1] = send & (send_pair | read_pointer[0]);
  assign bank_read_address[0] = read_pointer[7:1] + 7'(read_pointer[0]);
  assign bank_read_address[1] = read_pointer[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      read_valid <= 1'b0;
      read_pair <= 1'b0;
      out_valid <= 1'b0;
      out_pair <= 1'b0;
    end else begin
      credits <= credits + 8'(credit) - 8'(send);
      read_valid <= send;
      read_pair <= send_pair;
      out_valid <= read_valid;
      out_pair <= read_valid & read_pair;
    end
  end

  // Put the earlier word low and clear the unused half, with a select copy per 32 bits
  logic [3:0] swap_copy;
  logic [1:0] pair_copy;

  always_ff @(posedge clk) begin
    swap_copy <= {4{read_pointer[0]}};
    pair_copy <= {2{send_pair}};
  end

  for (genvar i = 0; i < 2; i++) begin : g_out
    always_ff @(posedge clk) begin
      out_data[32 * i +: 32] <= swap_copy[i] ? bank_read_data[1][32 * i +: 32] : bank_read_data[0][32 * i +: 32];
      out_data[64 + 32 * i +: 32] <= (swap_copy[2 + i] ? bank_read_data[0][32 * i +: 32] : bank_read_data[1][32 * i +: 32])
                                   & {32{pair_copy[i]}};
    end
  end

  assign empty = (used == '0);

  // Check the credit count
  assert property (@(posedge clk) disable iff (!rst_n) credit |-> (credits != 8'hff) || send);

endmodule
