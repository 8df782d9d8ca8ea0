--- a/model/mfm_model_pkg.sv
+++ b/model/mfm_model_pkg.sv
@@ -20,9 +20,11 @@
     logic [KEY_W-1:0]   key;
   } pair_t;
 
-  // replace rule
+  // replace rule: serial-number order, modulo 2^16
   function automatic bit seq_newer(input logic [SEQ_W-1:0] new_seq, input logic [SEQ_W-1:0] stored_seq);
-    return new_seq > stored_seq;
+    logic signed [SEQ_W-1:0] difference;
+    difference = new_seq - stored_seq;
+    return difference > 0;
   endfunction
 
   // placement
--- a/rtl/mfm_seq_compare.sv
+++ b/rtl/mfm_seq_compare.sv
@@ -1,4 +1,4 @@
-// Order of two sequence numbers of one entry
+// Order of two sequence numbers of one entry, in serial-number arithmetic
 module mfm_seq_compare
   import mfm_pkg::*;
 (
@@ -7,6 +7,11 @@
   output logic             newer
 );
 
-  assign newer = new_seq > stored_seq;
+  logic [SEQ_W-1:0] difference;
+
+  // Newer when new minus stored, modulo 2^16, is positive as a signed number.
+  // A difference of exactly half the range is not newer.
+  assign difference = new_seq - stored_seq;
+  assign newer = (difference != '0) & ~difference[SEQ_W-1];
 
 endmodule
