--- a/rtl/rbit_rob.sv
+++ b/rtl/rbit_rob.sv
@@ -19,13 +19,17 @@
   output logic         beat_last,
   input  logic [6:0]   beat_slot,
   input  logic         request_last,
+  input  logic         request_split,
 
   output logic         slot_drained,
   input  logic [6:0]   tail_slot,
 
   output logic         rdata_push,
   output logic [130:0] rdata_word,
-  input  logic [6:0]   rdata_free
+  input  logic [6:0]   rdata_free,
+
+  output logic         split_notice,
+  input  logic         split_echo   // notice as seen on fabric_clk, synchronized back
 );
 
   // CYCLE 0: R PORT REGISTER
@@ -103,6 +107,7 @@
   logic [127:0] slot_valid_q;
   logic [1:0]   slot_resp_q [128];
   logic         slot_last_q [128];
+  logic         slot_split_q [128];   // last beat of a split read
   logic [127:0] ram_data;
 
   assign write = write_valid_q;
@@ -111,6 +116,7 @@
     if (write) begin
       slot_resp_q[write_slot_q] <= write_resp_q;
       slot_last_q[write_slot_q] <= write_last_q && request_last;
+      slot_split_q[write_slot_q] <= write_last_q && request_last && request_split;
     end
   end
 
@@ -152,7 +158,7 @@
   // CYCLE 3: HEAD READ
 
   logic       read_valid_q;
-  logic [2:0] read_side_q;
+  logic [3:0] read_side_q;
   logic       out_valid_q;
   logic       credit;
 
@@ -189,13 +195,32 @@
   end
 
   always_ff @(posedge bus_clk) begin
-    read_side_q <= {slot_last_q[head_q], slot_resp_q[head_q]};
+    read_side_q <= {slot_split_q[head_q], slot_last_q[head_q], slot_resp_q[head_q]};
   end
 
   // CYCLE 4: OUTPUT REGISTER
 
   logic [130:0] out_word_q;
+  logic         out_split_error_q;
   logic         out_clock;
+  logic [1:0]   worst_q;     // worst RRESP drained since the last request ended
+  logic [1:0]   worst_resp;
+  logic [1:0]   out_resp;
+
+  // RRESP codes rank DECERR over SLVERR over EXOKAY over OKAY, so the worst is the largest
+  assign worst_resp = (worst_q > read_side_q[1:0]) ? worst_q : read_side_q[1:0];
+
+  always_ff @(posedge bus_clk) begin
+    if (bus_rst) begin
+      worst_q <= 2'd0;
+    end else if (flush) begin
+      worst_q <= 2'd0;
+    end else if (read_valid_q) begin
+      worst_q <= read_side_q[2] ? 2'd0 : worst_resp;
+    end
+  end
+
+  assign out_resp = read_side_q[3] ? worst_resp : read_side_q[1:0];
 
   always_ff @(posedge bus_clk) begin
     if (bus_rst) begin
@@ -213,7 +238,8 @@
   );
 
   always_ff @(posedge out_clock) begin
-    out_word_q <= {read_side_q, ram_data};
+    out_word_q        <= {read_side_q[2], out_resp, ram_data};
+    out_split_error_q <= read_side_q[3] && (worst_resp != 2'd0);
   end
 
   // CYCLE 5: READ-DATA FIFO PUSH
@@ -222,6 +248,35 @@
   assign rdata_push = out_valid_q && !fabric_down;
   assign rdata_word = out_word_q;
 
+  // SPLIT READ ERROR NOTICE
+
+  logic split_error;
+  logic notice_q;
+  logic notice_pending_q;
+  logic notice_busy;
+
+  assign split_error = rdata_push && out_split_error_q;
+
+  // The notice is a level held until its echo returns, then low until the echo falls.
+  // An error during an open handshake waits for the next one, because the fabric side
+  // may already have taken the open notice.
+  assign notice_busy = notice_q || split_echo;
+
+  always_ff @(posedge bus_clk) begin
+    if (bus_rst) begin
+      notice_q         <= 1'b0;
+      notice_pending_q <= 1'b0;
+    end else if (notice_busy) begin
+      notice_q         <= notice_q && !split_echo;
+      notice_pending_q <= notice_pending_q || split_error;
+    end else begin
+      notice_q         <= notice_pending_q || split_error;
+      notice_pending_q <= 1'b0;
+    end
+  end
+
+  assign split_notice = notice_q;
+
   // ASSERTIONS
 
   always @(posedge bus_clk) begin
