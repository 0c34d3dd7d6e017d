// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 19;
  localparam int APB_CHAIN = 18;
`else
  localparam int CHAINS = 4;
  localparam int APB_CHAIN = -1;
`endif

  // Both clocks shift at 100 MHz, the APB clock offset from the core clock
  localparam realtime PERIOD = 10.0;
  localparam realtime APB_OFFSET = 2.5;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic start = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;
  int length [CHAINS];

  // Run both clocks
  always #(PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #(APB_OFFSET);
    forever #(PERIOD / 2) clk_apb = ~clk_apb;
  end

`ifdef SCAN_TOP
  mke_top dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .ingress_tvalid(1'b0),
    .ingress_tready(),
    .ingress_tdata('0),
    .ingress_tkeep('0),
    .ingress_tlast(1'b0),
    .ingress_tdest('0),
    .egress_tvalid(),
    .egress_tready(1'b0),
    .egress_tdata(),
    .egress_tkeep(),
    .egress_tlast(),
    .link_in_valid(1'b0),
    .link_in_data('0),
    .link_in_credit(),
    .link_out_valid(),
    .link_out_data(),
    .link_out_credit(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_pstrb('0),
    .apb_pprot('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .irq(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  mke_slice dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .load_valid(1'b0),
    .load_kind('0),
    .load_data('0),
    .load_credit(),
    .prog_request(),
    .prog_request_half(),
    .prog_request_pass(),
    .prog_valid(1'b0),
    .prog_column('0),
    .prog_key('0),
    .prog_length('0),
    .prog_lower('0),
    .prog_upper('0),
    .prog_signed(1'b0),
    .prog_keys('0),
    .prog_invalidate('0),
    .res_valid(),
    .res_count(),
    .res_data(),
    .res_credit(1'b0),
    .stat_busy(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Check every chain on its own clock
  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    scan_chain_check #(
      .INDEX(i)
    ) u_check (
      .clock(i == APB_CHAIN ? clk_apb : clk_core),
      .start(start),
      .scan_out(scan_out[i]),
      .scan_in(scan_in[i]),
      .done(done[i]),
      .passed(passed[i]),
      .length(length[i])
    );
  end

  initial begin
    int flops;
    int total;
    int failed;

    if (!$value$plusargs("scan_flops=%d", flops)) begin
      flops = -1;
    end
    $display("scan: %0d chains, %0d scan flops in the netlist", CHAINS, flops);

    // Reset both domains in test mode, then hold the resets off for the shift
    // Scan mode passes the reset pins straight to the registers, and the
    // synchronizers' own flops, which are not scanned, are cleared here.
    repeat (16) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (4) @(posedge clk_core);
    $display("scan: resets released, shifting with scan_en and scan_mode at 1");
    start = 1'b1;

    // Wait for every chain
    wait (&done);
    total = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan: chain %2d %s length %0d", i, passed[i] ? "PASS" : "FAIL", length[i]);
      total += length[i] > 0 ? length[i] : 0;
      failed += passed[i] ? 0 : 1;
    end
    $display("scan: %0d flops in the chains, %0d scan flops in the netlist", total, flops);

    // Close with one line
    if (failed == 0 && total == flops) begin
      $display("scan: PASS, %0d chains, %0d flops", CHAINS, total);
    end else if (failed == 0) begin
      $display("scan: FAIL, the chains hold %0d flops and the netlist %0d", total, flops);
    end else begin
      $display("scan: FAIL, %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
