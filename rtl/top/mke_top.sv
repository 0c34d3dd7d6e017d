// MKE top level
module mke_top
  import mke_pkg::*;
(
  input  logic clk_core,
  input  logic clk_apb,
  input  logic rst_core_n,
  input  logic rst_apb_n,

  input  logic ingress_tvalid,
  output logic ingress_tready,
  input  logic [511:0] ingress_tdata,
  // Every ingress beat is read whole, and APB protection is not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ingress_tkeep,
  input  logic ingress_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0] ingress_tdest,

  output logic egress_tvalid,
  input  logic egress_tready,
  output logic [255:0] egress_tdata,
  output logic [31:0] egress_tkeep,
  output logic egress_tlast,

  input  logic link_in_valid,
  input  logic [543:0] link_in_data,
  output logic link_in_credit,
  output logic link_out_valid,
  output logic [543:0] link_out_data,
  input  logic link_out_credit,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,

  input  logic scan_en,
  input  logic scan_mode,
  // The top's own chain inputs are connected when its chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic core_rst_n;
  logic core_gate_n;
  logic apb_rst_n;
  logic loader_ready;
  logic slice_rst_n;
  logic slices_active;

  // Synchronize each reset in its own domain
  mke_reset_sync u_core_reset (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset_sync_n(core_rst_n)
  );

  // Gate the core's ready and valid ports from a copy of their own, which drives
  // nothing else and so reaches the ports quickly. The copy has no test-mode bypass,
  // because the pin clears it directly and the bypass mux would sit in the port path.
  mke_reset_sync u_core_gate (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .scan_mode(1'b0),
    .reset_sync_n(core_gate_n)
  );

  mke_reset_sync u_apb_reset (
    .clk(clk_apb),
    .reset_n(rst_apb_n),
    .scan_mode(scan_mode),
    .reset_sync_n(apb_rst_n)
  );

  // Mirror the reset register inside each slice, so that the merger starts its
  // credits only once the slices take them
  always_ff @(posedge clk_core) begin
    slice_rst_n <= core_rst_n;
    slices_active <= slice_rst_n;
  end

  // Carry the link through
  mke_link_stage u_link (
    .clk(clk_core),
    .in_valid(link_in_valid),
    .in_data(link_in_data),
    .in_credit(link_in_credit),
    .out_valid(link_out_valid),
    .out_data(link_out_data),
    .out_credit(link_out_credit)
  );

  // Slice boundary signals
  logic [SLICES-1:0] load_valid;
  logic [1:0] load_kind;
  logic [511:0] load_data;
  logic [SLICES-1:0] load_credit;

  logic [SLICES-1:0] prog_request;
  logic [SLICES-1:0] prog_request_half;
  logic [PASS_BITS-1:0] prog_request_pass [SLICES];
  logic [SLICES-1:0] request_flop;
  logic [SLICES-1:0] request_half_flop;
  logic [PASS_BITS-1:0] request_pass_flop [SLICES];
  logic [SLICES-1:0] prog_valid;
  logic [4:0] prog_column;
  logic [255:0] prog_key [2];
  logic [5:0] prog_length;
  logic [63:0] prog_lower [2];
  logic [63:0] prog_upper [2];
  logic prog_signed;
  logic [6:0] prog_keys;
  logic [1:0] prog_invalidate;

  logic [SLICES-1:0] res_valid;
  logic [SLICES-1:0] res_count;
  logic [127:0] res_data [SLICES];
  logic [SLICES-1:0] res_credit;

  logic [SLICES-1:0] stat_busy;
  logic [SLICES-1:0] busy_flop;

  // Four slices
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    mke_slice u_slice (
      .clk_core(clk_core),
      .rst_core_n(slice_rst_n),
      .load_valid(load_valid[s]),
      .load_kind(load_kind),
      .load_data(load_data),
      .load_credit(load_credit[s]),
      .prog_request(prog_request[s]),
      .prog_request_half(prog_request_half[s]),
      .prog_request_pass(prog_request_pass[s]),
      .prog_valid(prog_valid[s]),
      .prog_column(prog_column),
      .prog_key(prog_key[s % 2]),
      .prog_length(prog_length),
      .prog_lower(prog_lower[s % 2]),
      .prog_upper(prog_upper[s % 2]),
      .prog_signed(prog_signed),
      .prog_keys(prog_keys),
      .prog_invalidate(prog_invalidate),
      .res_valid(res_valid[s]),
      .res_count(res_count[s]),
      .res_data(res_data[s]),
      .res_credit(res_credit[s]),
      .stat_busy(stat_busy[s]),
      .scan_en(scan_en),
      .scan_in(scan_in[SLICE_CHAINS*s +: SLICE_CHAINS]),
      .scan_out(scan_out[SLICE_CHAINS*s +: SLICE_CHAINS])
    );
  end

  // The top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // Capture the slices' requests and status
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      request_flop <= '0;
      busy_flop <= '0;
    end else begin
      request_flop <= prog_request;
      busy_flop <= stat_busy;
    end
  end

  always_ff @(posedge clk_core) begin
    request_half_flop <= prog_request_half;
    request_pass_flop <= prog_request_pass;
  end

  // Load batches and programs
  logic program_write;
  logic program_half;
  logic [5:0] program_index;
  logic [255:0] program_key;
  logic [63:0] program_lower;
  logic [63:0] program_upper;
  logic [5:0] program_length;
  logic program_signed;
  logic program_count_valid;
  logic [6:0] program_count;
  logic [1:0] program_loaded;
  logic [6:0] keys [2];

  logic [SLICES-1:0] batch_half;
  logic [SLICES-1:0] batch_taken;
  logic batch_done;
  logic batch_done_half;

  logic error_valid;
  logic [4:0] error_bits;
  logic [15:0] error_batch;

  mke_batch_loader u_loader (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .ingress_tvalid(ingress_tvalid),
    .ingress_ready(loader_ready),
    .ingress_tdata(ingress_tdata),
    .ingress_tlast(ingress_tlast),
    .ingress_tdest(ingress_tdest),
    .load_valid(load_valid),
    .load_kind(load_kind),
    .load_data(load_data),
    .load_credit(load_credit),
    .program_write(program_write),
    .program_half(program_half),
    .program_index(program_index),
    .program_key(program_key),
    .program_lower(program_lower),
    .program_upper(program_upper),
    .program_length(program_length),
    .program_signed(program_signed),
    .program_count_valid(program_count_valid),
    .program_count(program_count),
    .program_invalidate(prog_invalidate),
    .program_loaded(program_loaded),
    .batch_half(batch_half),
    .batch_taken(batch_taken),
    .batch_done(batch_done),
    .batch_done_half(batch_done_half),
    .error_valid(error_valid),
    .error_bits(error_bits),
    .error_batch(error_batch)
  );

  // Serve column fetches
  mke_program_store u_program_store (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .write_valid(program_write),
    .write_half(program_half),
    .write_index(program_index),
    .write_key(program_key),
    .write_lower(program_lower),
    .write_upper(program_upper),
    .write_length(program_length),
    .write_signed(program_signed),
    .count_valid(program_count_valid),
    .count_keys(program_count),
    .keys(keys),
    .request(request_flop),
    .request_half(request_half_flop),
    .request_pass(request_pass_flop),
    .column_valid(prog_valid),
    .column(prog_column),
    .column_key(prog_key),
    .column_length(prog_length),
    .column_lower(prog_lower),
    .column_upper(prog_upper),
    .column_signed(prog_signed),
    .column_keys(prog_keys)
  );

  // Merge results in batch order
  logic merger_tvalid;

  mke_merger u_merger (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_count(res_count),
    .res_data(res_data),
    .res_credit(res_credit),
    .slices_active(slices_active),
    .batch_half(batch_half),
    .batch_taken(batch_taken),
    .keys(keys),
    .egress_tvalid(merger_tvalid),
    .egress_tready(egress_tready),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tlast(egress_tlast),
    .batch_done(batch_done),
    .batch_done_half(batch_done_half)
  );

  // Check that every result credit reaches a slice out of reset
  assert property (@(posedge clk_core) disable iff (!core_rst_n || scan_mode)
    (res_credit != '0) |-> slices_active);

  assign ingress_tready = loader_ready && core_gate_n;
  assign egress_tvalid = merger_tvalid && core_gate_n;

  // Cross errors and status to the APB clock
  logic report_valid;
  logic [4:0] report_bits;
  logic [15:0] report_batch;
  logic [5:0] status_apb;

  mke_error_crossing u_error_crossing (
    .core_clk(clk_core),
    .core_rst_n(core_rst_n),
    .error_valid(error_valid),
    .error_bits(error_bits),
    .error_batch(error_batch),
    .apb_clk(clk_apb),
    .apb_rst_n(apb_rst_n),
    .report_valid(report_valid),
    .report_bits(report_bits),
    .report_batch(report_batch)
  );

  mke_sync #(.WIDTH(6)) u_status_sync (
    .clk(clk_apb),
    .rst_n(apb_rst_n),
    .level_in({program_loaded, busy_flop}),
    .level_out(status_apb)
  );

  mke_apb_regs u_apb_regs (
    .clk(clk_apb),
    .rst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .irq(irq),
    .report_valid(report_valid),
    .report_bits(report_bits),
    .report_batch(report_batch),
    .status(status_apb)
  );

endmodule
