// Link pipeline
module mke_link_stage (
  input  logic clk,

  input  logic in_valid,
  input  logic [543:0] in_data,
  output logic in_credit,

  output logic out_valid,
  output logic [543:0] out_data,
  input  logic out_credit
);

  logic forward_valid [2];
  logic [543:0] forward_data [2];
  logic backward_credit [2];

  // Move two stages each way, without reset, so a core reset loses nothing
  always_ff @(posedge clk) begin
    forward_valid[0] <= in_valid;
    forward_data[0] <= in_data;
    forward_valid[1] <= forward_valid[0];
    forward_data[1] <= forward_data[0];
    backward_credit[0] <= out_credit;
    backward_credit[1] <= backward_credit[0];
  end

  assign out_valid = forward_valid[1];
  assign out_data = forward_data[1];
  assign in_credit = backward_credit[1];

endmodule
