--- a/rtl/rbit_read_engine.sv
+++ b/rtl/rbit_read_engine.sv
@@ -22,6 +22,7 @@
   input  logic        beat_last,
   output logic [6:0]  beat_slot,
   output logic        request_last,   // response loop cycle 2
+  output logic        request_split,  // with request_last, the request had earlier bursts
 
   input  logic        slot_drained,
   output logic [6:0]  tail_slot,
@@ -368,9 +369,10 @@
 
   logic        table_write_q;
   logic [5:0]  table_write_addr_q;
-  logic [36:0] table_write_data_q;
+  logic [37:0] table_write_data_q;
   logic        table_clock;
   logic [63:0] table_read_data;
+  logic        request_open_q;   // the last burst issued did not end its request
 
   always_ff @(posedge bus_clk) begin
     if (bus_rst) begin
@@ -387,9 +389,21 @@
     .gated_clk   (table_clock)
   );
 
+  // Bursts of one request are issued back to back, so a request-last burst issued
+  // while this is set ends a read that was split. A flush drops the rest of the request.
+  always_ff @(posedge bus_clk) begin
+    if (bus_rst) begin
+      request_open_q <= 1'b0;
+    end else if (flush) begin
+      request_open_q <= 1'b0;
+    end else if (alloc) begin
+      request_open_q <= !burst_request_last;
+    end
+  end
+
   always_ff @(posedge table_clock) begin
     table_write_addr_q <= {choice_id, choice_tail};
-    table_write_data_q <= {burst_seq, burst_addr, burst_request_last};
+    table_write_data_q <= {request_open_q, burst_seq, burst_addr, burst_request_last};
   end
 
   // Read at the RLAST beat, so the flag is ready in cycle 2
@@ -397,7 +411,7 @@
     .wr_clk  (bus_clk),
     .wr_en   (table_write_q),
     .wr_addr (table_write_addr_q),
-    .wr_data ({27'd0, table_write_data_q}),
+    .wr_data ({26'd0, table_write_data_q}),
     .rd_clk  (bus_clk),
     .rd_en   (retire_any),
     .rd_addr ({beat_id, queue_head_q[beat_id]}),
@@ -405,6 +419,7 @@
   );
 
   assign request_last = table_read_data[0];
+  assign request_split = table_read_data[37];
 
   // AR REGISTER AND SKID
 
