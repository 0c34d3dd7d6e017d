// Reset from an unknown state
`timescale 1ns/1ps

module reset_x_tb;

  import mke_pkg::*;
  import mke_model_pkg::*;
  import mke_stimulus_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int WATCHDOG_CYCLES = 20000;

  logic clk_core;
  logic clk_apb;
  logic rst_core_n;
  logic rst_apb_n;

  logic ingress_tvalid;
  logic ingress_tready;
  logic [511:0] ingress_tdata;
  logic [63:0] ingress_tkeep;
  logic ingress_tlast;
  logic [2:0] ingress_tdest;

  logic egress_tvalid;
  logic egress_tready;
  logic [255:0] egress_tdata;
  logic [31:0] egress_tkeep;
  logic egress_tlast;

  logic link_in_valid;
  logic [543:0] link_in_data;
  logic link_in_credit;
  logic link_out_valid;
  logic [543:0] link_out_data;
  logic link_out_credit;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  mke_top dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .ingress_tvalid(ingress_tvalid),
    .ingress_tready(ingress_tready),
    .ingress_tdata(ingress_tdata),
    .ingress_tkeep(ingress_tkeep),
    .ingress_tlast(ingress_tlast),
    .ingress_tdest(ingress_tdest),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tlast(egress_tlast),
    .link_in_valid(link_in_valid),
    .link_in_data(link_in_data),
    .link_in_credit(link_in_credit),
    .link_out_valid(link_out_valid),
    .link_out_data(link_out_data),
    .link_out_credit(link_out_credit),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mke_random random;
  longint cycle;
  longint apb_cycle;
  longint core_checked;
  longint apb_checked;
  bit core_checks;
  bit apb_checks;
  int failures;

  // Unknown outputs, counted by name
  int unknown_count[string];

  // Core clock 714 ps, APB clock 4 ns at a phase that drifts against it
  initial begin
    clk_core = 1'b0;
    #0.2;
    forever #0.357 clk_core = ~clk_core;
  end

  initial begin
    clk_apb = 1'b0;
    #1.317;
    forever #2.0 clk_apb = ~clk_apb;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("reset_x: FAIL, watchdog after %0d core cycles", cycle);
      $finish;
    end
  end

  always @(posedge clk_apb)
    apb_cycle <= apb_cycle + 1;

  // Report the first unknown of each output and count the rest
  function automatic void unknown(string name, logic [1023:0] value);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      $display("reset_x: FAIL %s is unknown (low bits %h) in core cycle %0d, APB cycle %0d", name, value[63:0],
               cycle, apb_cycle);
    end
    unknown_count[name]++;
    failures++;
  endfunction

  // Sample the core outputs in every cycle
  always @(posedge clk_core) begin
    if (core_checks) begin
      core_checked++;
      if ($isunknown(ingress_tready))
        unknown("ingress_tready", 1024'(ingress_tready));
      if ($isunknown(egress_tvalid))
        unknown("egress_tvalid", 1024'(egress_tvalid));
      if (egress_tvalid === 1'b1) begin
        if ($isunknown(egress_tkeep))
          unknown("egress_tkeep", 1024'(egress_tkeep));
        if ($isunknown(egress_tlast))
          unknown("egress_tlast", 1024'(egress_tlast));
        for (int w = 0; w < 4; w++)
          if (egress_tkeep[8*w] !== 1'b0 && $isunknown(egress_tdata[64*w +: 64]))
            unknown("egress_tdata", 1024'(egress_tdata[64*w +: 64]));
      end
      if ($isunknown(link_in_credit))
        unknown("link_in_credit", 1024'(link_in_credit));
      if ($isunknown(link_out_valid))
        unknown("link_out_valid", 1024'(link_out_valid));
      if (link_out_valid === 1'b1 && $isunknown(link_out_data))
        unknown("link_out_data", 1024'(link_out_data));
      if ($isunknown(scan_out))
        unknown("scan_out", 1024'(scan_out));
    end
  end

  // Sample the APB outputs in every APB cycle; read data only in the access phase
  always @(posedge clk_apb) begin
    if (apb_checks) begin
      apb_checked++;
      if ($isunknown(apb_pready))
        unknown("apb_pready", 1024'(apb_pready));
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr", 1024'(apb_pslverr));
      if ($isunknown(irq))
        unknown("irq", 1024'(irq));
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata))
        unknown("apb_prdata", 1024'(apb_prdata));
    end
  end

  // Drive the link with known traffic in every cycle
  always @(negedge clk_core) begin
    link_in_valid = random.chance(50);
    for (int i = 0; i < 17; i++)
      link_in_data[32*i +: 32] = random.word32();
    link_out_credit = random.chance(50);
  end

  // ---------------------------------------------------------------------------
  // Ingress

  beat_t beat_queue[$];
  bit last_queue[$];
  int dest_queue[$];

  always @(negedge clk_core) begin
    ingress_tvalid = beat_queue.size() > 0;
    if (ingress_tvalid) begin
      ingress_tdata = beat_queue[0];
      ingress_tlast = last_queue[0];
      ingress_tdest = 3'(dest_queue[0]);
    end
  end

  always @(posedge clk_core)
    if (ingress_tvalid && ingress_tready === 1'b1) begin
      void'(beat_queue.pop_front());
      void'(last_queue.pop_front());
      void'(dest_queue.pop_front());
    end

  function automatic void queue_beats(beat_t beats[$], int tdest);
    foreach (beats[i]) begin
      beat_queue.push_back(beats[i]);
      last_queue.push_back(i == beats.size() - 1);
      dest_queue.push_back(tdest);
    end
  endfunction

  function automatic void queue_program(mke_program prog, int half);
    beat_t beats[$];
    beats.push_back(prog.header_beat());
    for (int k = 0; k < prog.count; k++)
      beats.push_back(prog.key_beat(k));
    queue_beats(beats, 4 + half);
  endfunction

  // ---------------------------------------------------------------------------
  // Egress, compared word by word with the model

  word_t expected_words[$];
  longint egress_words;

  always @(negedge clk_core)
    egress_tready = random.chance(70);

  always @(posedge clk_core)
    if (core_checks && egress_tvalid === 1'b1 && egress_tready)
      for (int w = 0; w < 4; w++)
        if (egress_tkeep[8*w] === 1'b1) begin
          if (expected_words.size() == 0) begin
            $display("reset_x: FAIL egress word %h when none is due", egress_tdata[64*w +: 64]);
            failures++;
          end else begin
            if (egress_tdata[64*w +: 64] !== expected_words[0]) begin
              $display("reset_x: FAIL egress word %0d: expected %h, seen %h", egress_words, expected_words[0],
                       egress_tdata[64*w +: 64]);
              failures++;
            end
            void'(expected_words.pop_front());
          end
          egress_words++;
        end

  // ---------------------------------------------------------------------------
  // APB reads

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    @(posedge clk_apb);
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_registers(input string where);
    logic [11:0] addresses[7] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h020};
    logic [31:0] data;
    logic error;
    foreach (addresses[i]) begin
      apb_read(addresses[i], data, error);
      $display("reset_x: %s: read %h = %h, pslverr %b", where, addresses[i], data, error);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run

  task automatic wait_core(input int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  initial begin
    mke_program prog;
    mke_batch batch;
    mke_expect outcome;
    row_shape_t shape;
    int waited;

    random = new(7);
    cycle = 0;
    apb_cycle = 0;
    core_checked = 0;
    apb_checked = 0;
    core_checks = 1'b0;
    apb_checks = 1'b0;
    failures = 0;
    egress_words = 0;

    // Every input known. Both resets fall just after power-up, before the first clock
    // edge, so that the synchronizers see a falling edge from every register unknown.
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    ingress_tvalid = 1'b0;
    ingress_tdata = '0;
    ingress_tkeep = '0;
    ingress_tlast = 1'b0;
    ingress_tdest = '0;
    egress_tready = 1'b1;
    link_in_valid = 1'b0;
    link_in_data = '0;
    link_out_credit = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    $display("reset_x: start from unknown registers, COLUMNS %0d", COLUMNS);
    #0.05;

    // Hold both resets for their minimum lengths
    $display("reset_x: core reset for %0d cycles and APB reset for %0d cycles", CORE_RESET_CYCLES,
             APB_RESET_CYCLES);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES)
          @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_checks = 1'b1;
        $display("reset_x: core reset released in core cycle %0d", cycle);
      end
      begin
        repeat (APB_RESET_CYCLES)
          @(posedge clk_apb);
        @(negedge clk_apb);
        rst_apb_n = 1'b1;
        apb_checks = 1'b1;
        $display("reset_x: APB reset released in APB cycle %0d", apb_cycle);
      end
    join

    // Idle
    wait_core(IDLE_CYCLES);
    $display("reset_x: %0d core and %0d APB cycles idle, %0d failures", core_checked, apb_checked, failures);
    read_registers("idle");

    // A little traffic: a two-pass program and one batch for each slice
    prog = make_program(random, COLUMNS + 3);
    queue_program(prog, 0);
    shape = default_shape();
    for (int b = 0; b < SLICES; b++) begin
      beat_t beats[$];
      batch = make_batch(random, prog, 0, 24 + 8 * b, 4, shape);
      batch.beats(beats);
      queue_beats(beats, b);
      outcome = evaluate(prog, batch, b);
      foreach (outcome.packets[p])
        foreach (outcome.packets[p].words[w])
          expected_words.push_back(outcome.packets[p].words[w]);
    end
    $display("reset_x: traffic of %0d beats, %0d egress words due", beat_queue.size(), expected_words.size());
    read_registers("traffic");

    waited = 0;
    while ((beat_queue.size() > 0 || expected_words.size() > 0) && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (expected_words.size() > 0) begin
      $display("reset_x: FAIL %0d beats unsent and %0d egress words missing after %0d cycles", beat_queue.size(),
               expected_words.size(), waited);
      failures++;
    end
    $display("reset_x: traffic done in %0d cycles, %0d egress words", waited, egress_words);

    wait_core(200);
    read_registers("after traffic");

    // Verdict
    $display("reset_x: %0d core and %0d APB cycles sampled", core_checked, apb_checked);
    foreach (unknown_count[name])
      $display("reset_x: %s unknown in %0d samples", name, unknown_count[name]);
    if (failures == 0)
      $display("reset_x: PASS");
    else
      $display("reset_x: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
