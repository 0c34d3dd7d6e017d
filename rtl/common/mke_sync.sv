// Level synchronizer
module mke_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] level_in,
  output logic [WIDTH-1:0] level_out
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= RESET_VALUE;
      second <= RESET_VALUE;
    end else begin
      first <= level_in;
      second <= first;
    end
  end

  assign level_out = second;

endmodule
