// Scan chain shift check
module scan_chain_check #(
  parameter int INDEX = 0
) (
  input  logic clock,
  input  logic start,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output logic passed,
  output int length
);

  clocking shift @(posedge clock);
    input scan_out;
    output scan_in;
  endclocking

  int limit;
  int margin;
  int unsigned state;
  logic polarity;
  logic expected;
  logic driven[$];
  int part_of[$];
  string part_names[$];
  int part_bits[$];
  int part_errors[$];
  int cycle;
  int errors;
  string reason;

  // Draw the next bit of this chain's random word
  function automatic logic random_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // Drive one bit and sample the output of the same edge
  // The sample is taken before the edge and the bit is captured at the next
  // one, so a bit driven at cycle t leaves a chain of n flops at cycle t + n + 1.
  task automatic step(input logic value, output logic sample);
    @(shift);
    sample = shift.scan_out;
    shift.scan_in <= value;
    driven.push_back(value);
    part_of.push_back(part_names.size() - 1);
    cycle++;
  endtask

  // Compare a sample with the bit driven one chain length before
  task automatic compare(input logic sample);
    int source;
    source = cycle - 1 - length - 1;
    if (source < 0) begin
      return;
    end
    expected = driven[source] ^ polarity;
    if (part_of[source] >= 0) begin
      part_bits[part_of[source]]++;
    end
    if (sample !== expected) begin
      if (part_of[source] >= 0) begin
        part_errors[part_of[source]]++;
      end
      if (errors < 4) begin
        $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", INDEX, cycle - 1,
                 sample, expected);
      end
      errors++;
    end
  endtask

  // Start a new part of the pattern, counted on its own
  function automatic void begin_part(input string name);
    part_names.push_back(name);
    part_bits.push_back(0);
    part_errors.push_back(0);
  endfunction

  // Shift one part of the pattern and check what comes out
  task automatic stream(input string name, input int bits);
    logic sample;
    begin_part(name);
    for (int i = 0; i < bits; i++) begin
      case (name)
        "random": step(random_bit(), sample);
        "ones":   step(1'b1, sample);
        default:  step(1'b0, sample);
      endcase
      compare(sample);
    end
  endtask

  initial begin
    logic sample;
    int known;
    int start_cycle;

    scan_in = 1'b0;
    done = 1'b0;
    passed = 1'b0;
    length = -1;
    errors = 0;
    cycle = 0;
    reason = "";
    if (!$value$plusargs("scan_limit=%d", limit)) begin
      limit = 100000;
    end
    if (!$value$plusargs("scan_margin=%d", margin)) begin
      margin = 64;
    end
    if (!$value$plusargs("scan_seed=%d", state)) begin
      state = 1;
    end
    state = state * 32'h9e37_79b9 + INDEX * 32'h85eb_ca6b + 32'h2545_f491;
    if (state == 0) begin
      state = 1;
    end
    wait (start);

    // Flush zeros until the output has been known for a margin
    known = 0;
    while (known < margin && cycle < limit) begin
      step(1'b0, sample);
      known = $isunknown(sample) ? 0 : known + 1;
      if (known > 1 && sample !== polarity) begin
        known = 1;
      end
      polarity = sample;
    end
    if (known < margin) begin
      reason = $sformatf("output unknown or unsteady after %0d cycles of zeros", cycle);
    end

    // Walk a single one through and time its arrival
    if (reason == "") begin
      $display("scan: chain %0d flushed in %0d cycles, output %b for zeros", INDEX, cycle,
               polarity);
      start_cycle = cycle;
      begin_part("walking one");
      step(1'b1, sample);
      while (length < 0 && cycle - start_cycle < limit) begin
        step(1'b0, sample);
        if ($isunknown(sample)) begin
          reason = $sformatf("output unknown at cycle %0d", cycle - 1);
          break;
        end
        if (sample !== polarity) begin
          length = cycle - 1 - start_cycle - 1;
          part_bits[0]++;
        end
      end
      if (reason == "" && length < 0) begin
        reason = $sformatf("walking one not seen within %0d cycles", limit);
      end
    end

    // Check the walking one's zeros, a random word, all ones and all zeros
    if (reason == "") begin
      $display("scan: chain %0d walking one arrived after %0d flops", INDEX, length);
      for (int i = 0; i < length + margin; i++) begin
        step(1'b0, sample);
        compare(sample);
      end
      stream("random", length + margin);
      stream("ones", length + margin);
      stream("zeros", length + margin);

      // Push the last part out with bits that are not checked
      stream("tail", length + 1);
      for (int part = 0; part < part_names.size() - 1; part++) begin
        $display("scan: chain %0d %s: %0d bits out, %0d mismatches", INDEX, part_names[part],
                 part_bits[part], part_errors[part]);
      end
      if (errors > 0) begin
        reason = $sformatf("%0d mismatches", errors);
      end
    end

    passed = (reason == "");
    if (passed) begin
      $display("scan: chain %0d length %0d %s, PASS", INDEX, length,
               polarity ? "inverting" : "non-inverting");
    end else begin
      $display("scan: chain %0d length %0d, FAIL: %s", INDEX, length, reason);
    end
    done = 1'b1;
  end

endmodule
