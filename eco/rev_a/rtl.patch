--- a/rtl/slice/mke_capture_enable.sv
+++ b/rtl/slice/mke_capture_enable.sv
@@ -1,11 +1,13 @@
 // Column capture enable
 module mke_capture_enable (
   input  logic hit,
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic found,
+  /* verilator lint_on UNUSEDSIGNAL */
   output logic enable
 );
 
-  // Capture the first hit of the row
-  assign enable = hit & ~found;
+  // Capture every hit of the row, so that the last one stays
+  assign enable = hit;
 
 endmodule
--- a/rtl/slice/mke_comparator_array.sv
+++ b/rtl/slice/mke_comparator_array.sv
@@ -1,4 +1,4 @@
-// Comparator array with first-match capture
+// Comparator array with last-match capture
 module mke_comparator_array
   import mke_pkg::*;
 (
@@ -161,7 +161,7 @@
       end
     end
 
-    // Capture the value of the first hit in the row
+    // Capture the value of the last hit in the row
     assign hit_seen = hit[c] & hit_valid;
 
     mke_capture_enable u_capture_enable (
