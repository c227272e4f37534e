--- a/rtl/rbit_read_path.sv
+++ b/rtl/rbit_read_path.sv
@@ -29,7 +29,10 @@
   input  logic         m_axi_rlast,
 
   output logic         rd_busy,
-  output logic         rd_drain
+  output logic         rd_drain,
+
+  output logic         split_notice,   // a split read ended with an error, held until split_echo
+  input  logic         split_echo
 );
 
   logic       beat_valid;
@@ -37,6 +40,7 @@
   logic       beat_last;
   logic [6:0] beat_slot;
   logic       request_last;
+  logic       request_split;
   logic       slot_drained;
   logic [6:0] tail_slot;
   logic       flush;
@@ -61,6 +65,7 @@
     .beat_last       (beat_last),
     .beat_slot       (beat_slot),
     .request_last    (request_last),
+    .request_split   (request_split),
     .slot_drained    (slot_drained),
     .tail_slot       (tail_slot),
     .flush           (flush),
@@ -86,11 +91,14 @@
     .beat_last       (beat_last),
     .beat_slot       (beat_slot),
     .request_last    (request_last),
+    .request_split   (request_split),
     .slot_drained    (slot_drained),
     .tail_slot       (tail_slot),
     .rdata_push      (rdata_push),
     .rdata_word      (rdata_word),
-    .rdata_free      (rdata_free)
+    .rdata_free      (rdata_free),
+    .split_notice    (split_notice),
+    .split_echo      (split_echo)
   );
 
 endmodule
