// Reset synchronizer
module mke_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_sync_n
);

  logic [1:0] stages;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Follow the pin in test mode, so scan controls the reset directly
  assign reset_sync_n = scan_mode ? reset_n : stages[1];

endmodule
