--- a/tb/mke_tb.sv
+++ b/tb/mke_tb.sv
@@ -137,6 +137,15 @@
   bit control_mapped;
   int control_setting;
 
+  // Batches whose headers may follow either setting of EMPTY_AS_NULL, with their
+  // records under the other setting
+  bit setting_open[int];
+  mke_expect other_setting[int];
+  mke_batch batch_sent[int];
+  mke_program batch_program[int];
+  int next_header;
+  int open_headers[3];
+
   // Report a mismatch and stop after many
   function automatic void fail(string message);
     $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
@@ -306,6 +315,8 @@
           note_error(errors, item.number);
         end else begin
           expected[item.number] = evaluate(model_program[item.batch.half], item.batch, item.number);
+          batch_sent[item.number] = item.batch;
+          batch_program[item.number] = model_program[item.batch.half];
           entry_passes += longint'(item.batch.words) * passes_for(model_program[item.batch.half].count);
         end
       end
@@ -448,6 +459,44 @@
     end
   endfunction
 
+  function automatic void forget_batch(int number);
+    setting_open.delete(number);
+    other_setting.delete(number);
+    batch_sent.delete(number);
+    batch_program.delete(number);
+  endfunction
+
+  // Count an open header by the setting that it follows
+  function automatic void count_open_header(logic [63:0] seen);
+    if (seen === expected[egress_batch].packets[egress_pass].words[egress_word])
+      open_headers[0]++;
+    else if (seen === other_setting[egress_batch].packets[egress_pass].words[egress_word])
+      open_headers[1]++;
+    else
+      open_headers[2]++;
+  endfunction
+
+  // Let the headers of every batch still due follow either setting, ahead of a change
+  function automatic void open_setting(string why);
+    int count;
+    count = 0;
+    foreach (expected[number])
+      if (!expected[number].rejected && !setting_open.exists(number)) begin
+        mke_model_pkg::empty_as_null = !mke_model_pkg::empty_as_null;
+        other_setting[number] = evaluate(batch_program[number], batch_sent[number], number);
+        mke_model_pkg::empty_as_null = !mke_model_pkg::empty_as_null;
+        setting_open[number] = 1'b1;
+        count++;
+      end
+    open_headers = '{0, 0, 0};
+    note($sformatf("%s: the headers of %0d batches still due may follow either setting", why, count));
+  endfunction
+
+  function automatic void report_open_headers(string where);
+    note($sformatf("%s: %0d open headers under the earlier setting, %0d under the new one, %0d mixed", where,
+                   open_headers[0], open_headers[1], open_headers[2]));
+  endfunction
+
   function automatic void check_egress_beat();
     int words;
     bit packet_end;
@@ -474,14 +523,28 @@
     batch = expected[egress_batch];
     packet = batch.packets[egress_pass];
     for (int w = 0; w < words; w++) begin
+      logic [63:0] free;
       if (egress_word >= packet.words.size()) begin
         fail($sformatf("batch %0d pass %0d: extra word %h past the packet's %0d words", egress_batch,
                        egress_pass, egress_tdata[64*w +: 64], packet.words.size()));
         break;
       end
-      if (egress_tdata[64*w +: 64] !== packet.words[egress_word])
+
+      // Leave out the fields of an open header that EMPTY_AS_NULL rewrites
+      free = '0;
+      if (egress_word == next_header) begin
+        next_header = egress_word + 1 + $countones(packet.words[egress_word][HDR_FOUND +: COLUMNS]);
+        if (setting_open.exists(egress_batch)) begin
+          free[HDR_PASS +: COLUMNS] = '1;
+          free[HDR_NULL +: COLUMNS] = '1;
+          free[HDR_EMPTY] = 1'b1;
+        end
+      end
+      if (((egress_tdata[64*w +: 64] ^ packet.words[egress_word]) & ~free) !== 64'h0)
         fail($sformatf("batch %0d pass %0d word %0d: expected %h, seen %h", egress_batch, egress_pass,
                        egress_word, packet.words[egress_word], egress_tdata[64*w +: 64]));
+      else if (free != 0)
+        count_open_header(egress_tdata[64*w +: 64]);
       egress_word++;
     end
     packet_end = egress_word >= packet.words.size();
@@ -496,8 +559,10 @@
     if (packet_end || egress_tlast === 1'b1) begin
       egress_pass++;
       egress_word = 0;
+      next_header = 0;
       if (egress_pass >= batch.packets.size()) begin
         expected.delete(egress_batch);
+        forget_batch(egress_batch);
         batch_done[egress_batch] = cycle;
         egress_batch++;
         egress_pass = 0;
@@ -874,6 +939,14 @@
     note($sformatf("CONTROL bit 0 set to %0d: %s", value, empty_map_name()));
   endtask
 
+  // After an APB reset CONTROL reads 0, and software sets it again while the block is idle
+  task automatic restore_control(input string where);
+    if (control_mapped) begin
+      check_register(REG_CONTROL, 32'h0, $sformatf("CONTROL %s", where));
+      set_empty_as_null(control_setting[0]);
+    end
+  endtask
+
   // Let a core event reach the APB registers
   task automatic apb_settle();
     repeat (6)
@@ -986,6 +1059,11 @@
     egress_batch = 0;
     egress_pass = 0;
     egress_word = 0;
+    next_header = 0;
+    setting_open.delete();
+    other_setting.delete();
+    batch_sent.delete();
+    batch_program.delete();
     push_loaded[0] = 1'b0;
     push_loaded[1] = 1'b0;
     model_loaded[0] = 1'b0;
@@ -1016,6 +1094,10 @@
   function automatic void apb_reset_records();
     error_expected = '0;
     error_batch_expected = '0;
+    if (mke_model_pkg::empty_as_null) begin
+      open_setting("APB reset with EMPTY_AS_NULL set");
+      mke_model_pkg::empty_as_null = 1'b0;
+    end
   endfunction
 
   task automatic assert_apb_reset();
@@ -1148,6 +1230,7 @@
     egress_batch = 0;
     egress_pass = 0;
     egress_word = 0;
+    next_header = 0;
     egress_held = 1'b0;
     egress_transfer = 1'b0;
     ingress_transfer = 1'b0;
--- a/tb/mke_tb_tests.svh
+++ b/tb/mke_tb_tests.svh
@@ -704,6 +704,8 @@
     apb_read(REG_ERROR_BATCH, data);
     if (data !== 32'h0)
       fail($sformatf("ERROR_BATCH %h after the APB reset", data));
+    if (control_mapped)
+      check_register(REG_CONTROL, 32'h0, "CONTROL after the APB reset");
 
     // The core carried on with its programs and numbering
     batch = simple_batch(prog[1], 1, 8, 1);
@@ -713,6 +715,11 @@
       void'(push_batch(simple_batch(prog[b % 2], b % 2, 100, 16)));
     drain("apb_reset");
     check_errors("after an oversize batch", 5'h00);
+    if (control_mapped) begin
+      report_open_headers("apb_reset");
+      restore_control("once idle after the APB reset");
+      short_check("with CONTROL set again");
+    end
     check_status_idle("apb_reset");
     held_through_reset();
   endtask
@@ -740,6 +747,12 @@
         fail($sformatf("IRQ_ENABLE write held through an APB reset from phase %0d: pslverr", phase));
       check_register(REG_IRQ_ENABLE, 32'h15 + phase, "IRQ_ENABLE after a write held through an APB reset");
       apb_write(REG_IRQ_ENABLE, 32'h0);
+      if (control_mapped) begin
+        apb_held(phase, 1'b0, REG_CONTROL, '0, data, error);
+        if (data !== 32'h0 || error)
+          fail($sformatf("CONTROL read held through an APB reset from phase %0d: %h, pslverr %b", phase, data,
+                         error));
+      end
     end
     note("transfers held through APB resets completed");
   endtask
@@ -810,6 +823,7 @@
       check_register(REG_ERROR_BATCH, 32'h0, "ERROR_BATCH after both resets");
       check_status_idle("after both resets");
       short_check("after both resets");
+      restore_control("after both resets");
     end
 
     // Core reset alone
@@ -828,6 +842,10 @@
     apb_reset(8);
     check_errors("after the APB reset");
     drain("records across the APB reset");
+    if (control_mapped) begin
+      report_open_headers("records across the APB reset");
+      restore_control("after the APB reset alone");
+    end
 
     // Core reset in each cycle of an error report crossing to APB
     for (int k = 0; k < 10; k++) begin
@@ -862,6 +880,7 @@
       read_error_outcome(where, number, outcome);
       note($sformatf("%s: ERROR %h", where, outcome));
       short_check(where);
+      restore_control($sformatf("after an %s", where));
     end
 
     // APB reset in each cycle of a register write
@@ -882,6 +901,7 @@
       apb_write(REG_IRQ_ENABLE, 32'h0A);
       check_register(REG_IRQ_ENABLE, 32'h0A, "IRQ_ENABLE written after the APB reset");
       apb_write(REG_IRQ_ENABLE, 32'h00);
+      restore_control($sformatf("after an APB reset %0d cycles into a write", k));
     end
 
     // Core reset while software clears ERROR
@@ -1174,8 +1194,18 @@
       note($sformatf("STATUS %h after %0d reads, with the records of batch %0d still due", data, reads,
                      egress_batch));
 
+    // Change CONTROL while the records wait
+    if (control_mapped) begin
+      open_setting("CONTROL changed with STATUS at 0");
+      set_empty_as_null(!mke_model_pkg::empty_as_null);
+    end
+
     egress_sink = SINK_RANDOM;
     drain("records held on the egress");
+    if (control_mapped) begin
+      report_open_headers("records held on the egress");
+      set_empty_as_null(control_setting[0]);
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1522,5 +1552,6 @@
     scan_mode = 1'b0;
     $display("FIGURE link_transfers %0d", link_transfers);
     $display("FIGURE link_credits %0d", link_credits);
+    restore_control("after both resets");
     short_check("link");
   endtask
