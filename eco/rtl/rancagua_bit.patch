--- a/rtl/rancagua_bit.sv
+++ b/rtl/rancagua_bit.sv
@@ -219,6 +219,27 @@
     .q   (bus_status_sync)
   );
 
+  // Split read error notice and its echo
+  logic split_notice;
+  logic split_notice_seen;
+  logic split_echo;
+
+  rbit_sync #(
+    .WIDTH (1)
+  ) u_split_notice_sync (
+    .clk (fabric_clk),
+    .d   (split_notice),
+    .q   (split_notice_seen)
+  );
+
+  rbit_sync #(
+    .WIDTH (1)
+  ) u_split_echo_sync (
+    .clk (bus_clk),
+    .d   (split_notice_seen),
+    .q   (split_echo)
+  );
+
   // FABRIC EDGE
 
   logic [IN_BITS-1:0]            lin;
@@ -284,6 +305,7 @@
     .rd_busy       (bus_status_sync[0]),
     .wr_busy       (bus_status_sync[1]),
     .drain         (bus_status_sync[2] | bus_status_sync[3]),
+    .split_notice  (split_notice_seen),
     .status        (status)
   );
 
@@ -619,7 +641,9 @@
     .m_axi_rresp     (m_axi_rresp),
     .m_axi_rlast     (m_axi_rlast),
     .rd_busy         (rd_busy),
-    .rd_drain        (rd_drain)
+    .rd_drain        (rd_drain),
+    .split_notice    (split_notice),
+    .split_echo      (split_echo)
   );
 
   // WRITE PATH
