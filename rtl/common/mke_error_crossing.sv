// Error report crossing from the core clock to the APB clock
module mke_error_crossing (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic error_valid,
  input  logic [4:0] error_bits,
  input  logic [15:0] error_batch,

  input  logic apb_clk,
  input  logic apb_rst_n,
  output logic report_valid,
  output logic [4:0] report_bits,
  output logic [15:0] report_batch
);

  logic request;
  logic acknowledge;
  logic acknowledge_core;
  logic request_apb;
  logic apb_active_core;

  logic [4:0] pending_bits;
  logic [15:0] pending_batch;
  logic pending_numbered;
  logic [4:0] send_bits;
  logic [15:0] send_batch;

  logic new_numbered;
  logic start;

  // Bring the other side's state across
  mke_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .level_in(acknowledge),
    .level_out(acknowledge_core)
  );

  mke_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_apb_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .level_in(apb_rst_n),
    .level_out(apb_active_core)
  );

  mke_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .level_in(request),
    .level_out(request_apb)
  );

  // Collect errors, keeping the number of the first rejected batch
  assign new_numbered = error_valid & (error_bits[0] | error_bits[4]);
  assign start = !request && !acknowledge_core && (pending_bits != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !apb_active_core) begin
      request <= 1'b0;
      pending_bits <= '0;
      pending_numbered <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
      pending_bits <= error_valid ? error_bits : '0;
      pending_numbered <= new_numbered;
    end else begin
      if (acknowledge_core) begin
        request <= 1'b0;
      end
      if (error_valid) begin
        pending_bits <= pending_bits | error_bits;
      end
      if (new_numbered) begin
        pending_numbered <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      send_bits <= pending_bits;
      send_batch <= pending_batch;
    end
    if (start ? new_numbered : (new_numbered && !pending_numbered)) begin
      pending_batch <= error_batch;
    end
  end

  // Follow the request one cycle late, so each rising edge is reported once.
  // The acknowledge resets high, so after an APB reset the core raises no request
  // until this side has seen the request low.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request_apb;
    end
  end

  // Send data is held while the request is high
  assign report_valid = request_apb && !acknowledge;
  assign report_bits = send_bits;
  assign report_batch = send_batch;

  // Check that no request is held for ten APB cycles. A request is acknowledged
  // and seen low within three, and then stays low for at least two, so samples two
  // cycles apart cannot all find it high across a restart.
  assert property (@(posedge apb_clk) disable iff (!apb_rst_n)
    !(request_apb && $past(request_apb, 2) && $past(request_apb, 4) && $past(request_apb, 6)
      && $past(request_apb, 8) && $past(request_apb, 10)));

endmodule
