// Batch and program loader
module mke_batch_loader
  import mke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ingress_tvalid,
  output logic ingress_ready,
  input  logic [511:0] ingress_tdata,
  input  logic ingress_tlast,
  input  logic [2:0] ingress_tdest,

  output logic [SLICES-1:0] load_valid,
  output logic [1:0] load_kind,
  output logic [511:0] load_data,
  input  logic [SLICES-1:0] load_credit,

  output logic program_write,
  output logic program_half,
  output logic [5:0] program_index,
  output logic [255:0] program_key,
  output logic [63:0] program_lower,
  output logic [63:0] program_upper,
  output logic [5:0] program_length,
  output logic program_signed,
  output logic program_count_valid,
  output logic [6:0] program_count,
  output logic [1:0] program_invalidate,
  output logic [1:0] program_loaded,

  output logic [SLICES-1:0] batch_half,
  input  logic [SLICES-1:0] batch_taken,
  input  logic batch_done,
  input  logic batch_done_half,

  output logic error_valid,
  output logic [4:0] error_bits,
  output logic [15:0] error_batch
);

  localparam logic [1:0] BATCH_IDLE = 2'd0;
  localparam logic [1:0] BATCH_LOAD = 2'd1;
  localparam logic [1:0] BATCH_DROP = 2'd2;

  localparam logic [1:0] PROGRAM_IDLE = 2'd0;
  localparam logic [1:0] PROGRAM_KEYS = 2'd1;
  localparam logic [1:0] PROGRAM_DROP = 2'd2;

  localparam int CREDIT_BITS = 6;
  localparam int INFO_DEPTH = 4;

  localparam int BUFFER_DEPTH = 3;
  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  // Ingress port and beat buffer
  logic ready_flop;

  logic head_valid;
  logic [511:0] head_data;
  logic head_last;
  logic [2:0] head_dest;
  logic [1:0] head_slice;
  logic pop;

  // Batch state per slice
  logic [1:0] batch_state [SLICES];
  logic [4:0] entry_left [SLICES];
  logic [5:0] value_left [SLICES];
  logic [6:0] heap_left [SLICES];
  logic [2:0] phase [SLICES];
  logic [CREDIT_BITS-1:0] credits [SLICES];
  logic [13:0] batch_round [SLICES];
  logic [SLICES-1:0] credit_in;

  // Batch information for the merger
  logic info_half [SLICES][INFO_DEPTH];
  logic [1:0] info_read [SLICES];
  logic [1:0] info_write [SLICES];
  logic [2:0] info_count [SLICES];

  // Program state
  logic [1:0] program_state;
  logic program_target;
  logic [6:0] program_keys;
  logic [5:0] program_next;
  logic [1:0] loaded;
  logic [7:0] in_flight [2];
  logic started;
  logic started_half;

  // Header fields
  logic [15:0] header_words;
  logic [7:0] header_heap;
  logic header_half;
  logic oversize;
  logic no_program;
  logic rejected;
  logic [4:0] header_entries;
  logic [5:0] header_values;

  // Decisions on the head beat
  logic is_batch;
  logic is_program;
  logic program_hold;
  logic send;
  logic [1:0] send_kind;
  logic [511:0] send_data;
  logic [2:0] next_phase;
  logic [1:0] kind;
  logic last_counted;
  logic [6:0] key_count;
  logic [4:0] error_now;

  // Register every ingress input without an enable
  logic port_valid;
  logic [511:0] port_data;
  logic port_last;
  logic [2:0] port_dest;

  always_ff @(posedge clk) begin
    port_data <= ingress_tdata;
    port_last <= ingress_tlast;
    port_dest <= ingress_tdest;
  end

  // Qualify the beat with the ready that the source saw at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ingress_tvalid && ready_flop;
    end
  end

  assign ingress_ready = ready_flop;

  // Move the port beat into the buffer entry under the one-hot write pointer
  logic [511:0] buffer_data [BUFFER_DEPTH];
  logic buffer_last [BUFFER_DEPTH];
  logic [2:0] buffer_dest [BUFFER_DEPTH];
  logic [COUNT_BITS-1:0] buffer_count;
  logic [COUNT_BITS-1:0] buffer_next;
  logic [BUFFER_DEPTH-1:0] buffer_write;
  logic [BUFFER_DEPTH-1:0] buffer_read;
  logic [BUFFER_DEPTH-1:0] control_read;
  logic [24:0] head_fields;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (port_valid && buffer_write[i]) begin
        buffer_data[i] <= port_data;
        buffer_last[i] <= port_last;
        buffer_dest[i] <= port_dest;
      end
    end
  end

  // Raise ready only with room for the port beat, a beat in flight and the next.
  // The count leaves out the current ingress_tvalid, so the input reaches no
  // logic but the valid flop.
  assign buffer_next = buffer_count + COUNT_BITS'(port_valid) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_write <= BUFFER_DEPTH'(1);
      buffer_read <= BUFFER_DEPTH'(1);
      control_read <= BUFFER_DEPTH'(1);
      ready_flop <= 1'b0;
    end else begin
      buffer_count <= buffer_next;
      if (port_valid) begin
        buffer_write <= {buffer_write[BUFFER_DEPTH-2:0], buffer_write[BUFFER_DEPTH-1]};
      end
      if (pop) begin
        buffer_read <= {buffer_read[BUFFER_DEPTH-2:0], buffer_read[BUFFER_DEPTH-1]};
        control_read <= {control_read[BUFFER_DEPTH-2:0], control_read[BUFFER_DEPTH-1]};
      end
      ready_flop <= 32'(buffer_next) + 32'(ready_flop) + 1 <= BUFFER_DEPTH;
    end
  end

  // Read the control fields through a copy of the read pointer, so they do not wait
  // for the pointer's load on the wide data mux
  always_comb begin
    head_data = '0;
    head_fields = '0;
    head_last = 1'b0;
    head_dest = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      head_data = head_data | (buffer_read[i] ? buffer_data[i] : '0);
      head_fields = head_fields | (control_read[i] ? buffer_data[i][24:0] : '0);
      head_last = head_last | (control_read[i] && buffer_last[i]);
      head_dest = head_dest | (control_read[i] ? buffer_dest[i] : '0);
    end
  end

  assign head_valid = buffer_count != '0;
  assign head_slice = head_dest[1:0];

  // Check a batch header
  assign header_words = head_fields[15:0];
  assign header_heap = head_fields[23:16];
  assign header_half = head_fields[24];
  assign oversize = (header_words == '0) || (header_words > 16'(MAX_WORDS)) || (header_heap > 8'(MAX_HEAP_BEATS));
  assign no_program = !loaded[header_half];
  assign rejected = oversize || no_program;
  assign header_entries = 5'((header_words + 16'd15) >> 4);
  assign header_values = 6'((header_words + 16'd7) >> 3);

  // Find the next kind in the pattern entry, value, value, heap x4, skipping spent kinds
  function automatic logic [1:0] phase_kind(input logic [2:0] step);
    if (step == 3'd0) begin
      return LOAD_ENTRY;
    end else if (step <= 3'd2) begin
      return LOAD_VALUE;
    end
    return LOAD_HEAP;
  endfunction

  // Work out every slice's next kind at once, then pick the head's
  logic [1:0] slice_kind [SLICES];
  logic [2:0] slice_phase [SLICES];
  logic [SLICES-1:0] slice_last;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_kind[s] = LOAD_HEAP;
      slice_phase[s] = '0;
      for (int k = 6; k >= 0; k--) begin
        logic [2:0] step;
        logic [1:0] candidate;
        logic left;
        step = 3'((32'(phase[s]) + 32'(k)) % 7);
        candidate = phase_kind(step);
        left = (candidate == LOAD_ENTRY) ? (entry_left[s] != '0) :
               (candidate == LOAD_VALUE) ? (value_left[s] != '0) : (heap_left[s] != '0);
        if (left) begin
          slice_kind[s] = candidate;
          slice_phase[s] = (step == 3'd6) ? 3'd0 : step + 3'd1;
        end
      end
      slice_last[s] = (32'(entry_left[s]) + 32'(value_left[s]) + 32'(heap_left[s])) == 1;
    end
  end

  assign kind = slice_kind[head_slice];
  assign next_phase = slice_phase[head_slice];
  assign last_counted = slice_last[head_slice];

  // Decide what happens to the head beat
  assign is_batch = !head_dest[2];
  assign is_program = head_dest[2:1] == 2'b10;
  assign key_count = head_fields[6:0];
  assign program_hold = (in_flight[head_dest[0]] != '0) || (started && started_half == head_dest[0]);

  always_comb begin
    pop = 1'b0;
    send = 1'b0;
    send_kind = LOAD_HEADER;
    send_data = head_data;
    error_now = '0;
    if (head_valid) begin
      if (is_batch) begin
        case (batch_state[head_slice])
          BATCH_IDLE: begin
            send = (credits[head_slice] != '0) && (info_count[head_slice] != 3'(INFO_DEPTH));
            send_data[25] = rejected;
            error_now[0] = oversize;
            error_now[4] = !oversize && no_program;
            error_now[1] = !rejected && head_last;
          end
          BATCH_LOAD: begin
            send = credits[head_slice] != '0;
            send_kind = kind;
            error_now[1] = head_last != last_counted;
          end
          default: begin
            pop = 1'b1;
          end
        endcase
        if (send) begin
          pop = 1'b1;
        end else begin
          error_now = '0;
        end
      end else if (is_program) begin
        if (!program_hold) begin
          pop = 1'b1;
          case (program_state)
            PROGRAM_IDLE: begin
              error_now[3] = (key_count == '0) || (key_count > 7'(MAX_KEYS));
              error_now[1] = !error_now[3] && head_last;
            end
            PROGRAM_KEYS: begin
              error_now[1] = head_last != (program_next == 6'(program_keys - 7'd1));
            end
            default: begin
            end
          endcase
        end
      end else begin
        pop = 1'b1;
        error_now[2] = 1'b1;
      end
    end
  end

  // Report errors with the batch number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= error_now != '0;
    end
  end

  always_ff @(posedge clk) begin
    error_bits <= error_now;
    error_batch <= {batch_round[head_slice], head_slice};
  end

  // Count load credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= load_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        logic [CREDIT_BITS-1:0] returned;
        returned = credits[s] + CREDIT_BITS'(credit_in[s]);
        credits[s] <= (send && head_slice == 2'(s)) ? returned - 1'b1 : returned;
      end
    end
  end

  // Track each slice's batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        batch_state[s] <= BATCH_IDLE;
        batch_round[s] <= '0;
        phase[s] <= '0;
        entry_left[s] <= '0;
        value_left[s] <= '0;
        heap_left[s] <= '0;
      end
    end else if (head_valid && is_batch && pop) begin
      case (batch_state[head_slice])
        BATCH_IDLE: begin
          batch_round[head_slice] <= batch_round[head_slice] + 14'd1;
          phase[head_slice] <= '0;
          if (rejected) begin
            batch_state[head_slice] <= head_last ? BATCH_IDLE : BATCH_DROP;
          end else begin
            batch_state[head_slice] <= BATCH_LOAD;
            entry_left[head_slice] <= header_entries;
            value_left[head_slice] <= header_values;
            heap_left[head_slice] <= 7'(header_heap);
          end
        end
        BATCH_LOAD: begin
          phase[head_slice] <= next_phase;
          if (kind == LOAD_ENTRY) begin
            entry_left[head_slice] <= entry_left[head_slice] - 5'd1;
          end else if (kind == LOAD_VALUE) begin
            value_left[head_slice] <= value_left[head_slice] - 6'd1;
          end else begin
            heap_left[head_slice] <= heap_left[head_slice] - 7'd1;
          end
          if (last_counted) begin
            batch_state[head_slice] <= BATCH_IDLE;
          end
        end
        default: begin
          if (head_last) begin
            batch_state[head_slice] <= BATCH_IDLE;
          end
        end
      endcase
    end
  end

  // Drive the shared load bus with a valid per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        load_valid[s] <= send && head_slice == 2'(s);
      end
    end
  end

  // Load the shared bus every cycle; load_valid says which slice takes it
  always_ff @(posedge clk) begin
    load_kind <= send_kind;
    load_data <= send_data;
  end

  // Queue each batch's program half for the merger
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        info_read[s] <= '0;
        info_write[s] <= '0;
        info_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        logic push;
        push = send && head_slice == 2'(s) && batch_state[s] == BATCH_IDLE;
        info_write[s] <= info_write[s] + 2'(push);
        info_read[s] <= info_read[s] + 2'(batch_taken[s]);
        info_count[s] <= info_count[s] + 3'(push) - 3'(batch_taken[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send && batch_state[head_slice] == BATCH_IDLE) begin
      info_half[head_slice][info_write[head_slice]] <= header_half;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      batch_half[s] = info_half[s][info_read[s]];
    end
  end

  // Count accepted batches per half until their last record leaves. The start is
  // counted a cycle late to keep the header checks off the counter, so the hold
  // above also looks at the start still on its way.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= send && batch_state[head_slice] == BATCH_IDLE && !rejected;
    end
  end

  always_ff @(posedge clk) begin
    started_half <= header_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight[0] <= '0;
      in_flight[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        logic finished;
        finished = batch_done && batch_done_half == 1'(h);
        in_flight[h] <= in_flight[h] + 8'(started && started_half == 1'(h)) - 8'(finished);
      end
    end
  end

  // Load programs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_state <= PROGRAM_IDLE;
      loaded <= '0;
      program_invalidate <= '0;
      program_write <= 1'b0;
      program_count_valid <= 1'b0;
    end else begin
      program_invalidate <= '0;
      program_write <= 1'b0;
      program_count_valid <= 1'b0;
      if (head_valid && is_program && pop) begin
        case (program_state)
          PROGRAM_IDLE: begin
            if (error_now[3]) begin
              program_state <= head_last ? PROGRAM_IDLE : PROGRAM_DROP;
            end else begin
              program_state <= PROGRAM_KEYS;
              loaded[head_dest[0]] <= 1'b0;
              program_count_valid <= 1'b1;
            end
          end
          PROGRAM_KEYS: begin
            program_write <= 1'b1;
            if (program_next == 6'(program_keys - 7'd1)) begin
              program_state <= PROGRAM_IDLE;
              loaded[program_target] <= 1'b1;
              program_invalidate[program_target] <= 1'b1;
            end
          end
          default: begin
            if (head_last) begin
              program_state <= PROGRAM_IDLE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && is_program && pop) begin
      if (program_state == PROGRAM_IDLE) begin
        program_target <= head_dest[0];
        program_keys <= key_count;
        program_next <= '0;
        program_count <= key_count;
      end else begin
        program_next <= program_next + 6'd1;
      end
    end
  end

  // Take the key fields every cycle; program_write says when they are written
  always_ff @(posedge clk) begin
    program_index <= program_next;
    program_key <= head_data[255:0] & key_mask(head_data[389:384]);
    program_lower <= head_data[319:256];
    program_upper <= head_data[383:320];
    program_length <= head_data[389:384];
    program_signed <= head_data[390];
  end

  assign program_half = program_target;
  assign program_loaded = loaded;

  // Clear key bytes at and above the length
  function automatic logic [255:0] key_mask(input logic [5:0] length);
    logic [255:0] mask;
    for (int j = 0; j < 32; j++) begin
      mask[8*j +: 8] = (6'(j) < length) ? 8'hFF : 8'h00;
    end
    return mask;
  endfunction

endmodule
