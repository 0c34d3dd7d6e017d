--- a/rtl/top/mke_apb_regs.sv
+++ b2/rtl/top/mke_apb_regs.sv
@@ -22,7 +22,9 @@
   input  logic report_valid,
   input  logic [4:0] report_bits,
   input  logic [15:0] report_batch,
-  input  logic [5:0] status
+  input  logic [5:0] status,
+
+  output logic empty_as_null
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D4B_4501;
@@ -41,10 +43,11 @@
   logic write_enable;
   logic [4:0] clear_bits;
   logic [4:0] new_bits;
+  logic write_control;
 
   assign word_address = paddr[11:2];
   assign access = psel && penable;
-  assign mapped = word_address <= 10'd5;
+  assign mapped = word_address <= 10'd6;
 
   // Decode reads
   always_comb begin
@@ -60,6 +63,7 @@
       10'd3: read_value[4:0] = error;
       10'd4: read_value[4:0] = irq_enable;
       10'd5: read_value[15:0] = error_batch;
+      10'd6: read_value[0] = empty_as_null;
       default: read_value = '0;
     endcase
   end
@@ -99,6 +103,19 @@
     end
   end
 
+  // Write bit 0 of CONTROL
+  // The bit is quasi-static: software changes it only while the block is
+  // idle, so the core clock reads it without a synchronizer.
+  assign write_control = access && pwrite && pstrb[0] && (word_address == 10'd6);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      empty_as_null <= 1'b0;
+    end else if (write_control) begin
+      empty_as_null <= pwdata[0];
+    end
+  end
+
   // Hold the outputs low while the APB clock domain is in reset
   assign pready = rst_n;
   assign irq = irq_level && rst_n;
--- a/rtl/top/mke_header_stage.sv
+++ b2/rtl/top/mke_header_stage.sv
@@ -4,6 +4,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic empty_as_null,
 
   input  logic in_valid,
   input  logic [2:0] in_count,
@@ -73,7 +74,8 @@
     end
   end
 
-  // Rewrite headers: a null map nulls every active column and passes none
+  // Rewrite headers: a null map nulls every active column and passes none, and
+  // with EMPTY_AS_NULL an empty map counts as a null map
   always_comb begin
     for (int i = 0; i < 4; i++) begin
       logic [COLUMNS-1:0] found;
@@ -85,14 +87,14 @@
       passed = in_words[i][HDR_PASS +: COLUMNS];
       nulls = in_words[i][HDR_NULL +: COLUMNS];
       empty = in_words[i][HDR_EMPTY];
-      null_map = in_words[i][HDR_NULL_MAP];
+      null_map = in_words[i][HDR_NULL_MAP] | (empty_as_null & empty);
       words[i] = in_words[i];
       if (header[i]) begin
         words[i] = '0;
         words[i][HDR_FOUND +: COLUMNS] = found;
         words[i][HDR_PASS +: COLUMNS] = null_map ? '0 : passed;
         words[i][HDR_NULL +: COLUMNS] = nulls | (null_map ? in_active : '0);
-        words[i][HDR_EMPTY] = empty;
+        words[i][HDR_EMPTY] = empty & ~empty_as_null;
         words[i][HDR_PASS_NUMBER +: PASS_BITS] = in_pass;
       end
     end
--- a/rtl/top/mke_merger.sv
+++ b2/rtl/top/mke_merger.sv
@@ -10,6 +10,7 @@
   input  logic [127:0] res_data [SLICES],
   output logic [SLICES-1:0] res_credit,
   input  logic slices_active,
+  input  logic empty_as_null,
 
   input  logic [SLICES-1:0] batch_half,
   output logic [SLICES-1:0] batch_taken,
@@ -534,6 +535,7 @@
   mke_header_stage u_header_stage (
     .clk(clk),
     .rst_n(rst_n),
+    .empty_as_null(empty_as_null),
     .in_valid(p_valid),
     .in_count(p_count),
     .in_words(p_words),
--- a/rtl/top/mke_top.sv
+++ b2/rtl/top/mke_top.sv
@@ -270,6 +270,7 @@
 
   // Merge results in batch order
   logic merger_tvalid;
+  logic empty_as_null;
 
   mke_merger u_merger (
     .clk(clk_core),
@@ -279,6 +280,7 @@
     .res_data(res_data),
     .res_credit(res_credit),
     .slices_active(slices_active),
+    .empty_as_null(empty_as_null),
     .batch_half(batch_half),
     .batch_taken(batch_taken),
     .keys(keys),
@@ -340,7 +342,8 @@
     .report_valid(report_valid),
     .report_bits(report_bits),
     .report_batch(report_batch),
-    .status(status_apb)
+    .status(status_apb),
+    .empty_as_null(empty_as_null)
   );
 
 endmodule
