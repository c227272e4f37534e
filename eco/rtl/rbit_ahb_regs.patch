--- a/rtl/rbit_ahb_regs.sv
+++ b/rtl/rbit_ahb_regs.sv
@@ -35,6 +35,7 @@
   input  logic                          rd_busy,
   input  logic                          wr_busy,
   input  logic                          drain,
+  input  logic                          split_notice,   // rises for errors of split reads
   output logic [7:0]                    status
 );
 
@@ -327,9 +328,12 @@
   logic bus_reset_q;
   logic rd_err_q;
   logic wr_err_q;
+  logic rd_split_err_q;
+  logic split_notice_q;
   logic bus_reset_next;
   logic rd_err_next;
   logic wr_err_next;
+  logic rd_split_err_next;
   logic bus_reset_clear;
 
   // Set events win over a clear in the same cycle
@@ -337,6 +341,7 @@
   assign bus_reset_next = bus_down | (bus_reset_q & !bus_reset_clear);
   assign rd_err_next = rd_error | (rd_err_q & !(commit_status & hwdata_q[1]));
   assign wr_err_next = wr_error | (wr_err_q & !(commit_status & hwdata_q[2]));
+  assign rd_split_err_next = (split_notice & !split_notice_q & bus_live) | (rd_split_err_q & !(commit_status & hwdata_q[8]));
 
   // The AHB-Lite reset must not clear BUS_RESET, and every bus reset sets it, so it has no reset of its own
   always_ff @(posedge fabric_clk) begin
@@ -347,12 +352,19 @@
     if (!ahb_hresetn) begin
       rd_err_q <= 1'b0;
       wr_err_q <= 1'b0;
+      rd_split_err_q <= 1'b0;
     end else begin
       rd_err_q <= rd_err_next;
       wr_err_q <= wr_err_next;
+      rd_split_err_q <= rd_split_err_next;
     end
   end
 
+  // Set in an AHB-Lite reset, so a notice still high after it is not taken as a new one
+  always_ff @(posedge fabric_clk) begin
+    split_notice_q <= split_notice | !ahb_hresetn;
+  end
+
   assign status = {bus_live, drain, wr_busy, rd_busy, irq_any, wr_err_q, rd_err_q, bus_reset_q};
 
   // READ DATA
@@ -371,7 +383,7 @@
     case (read_index)
       ID_INDEX:         register_value = ID_VALUE;
       CTRL_INDEX:       register_value = {31'd0, edge_en_q};
-      STATUS_INDEX:     register_value = {24'd0, bus_live, drain, wr_busy, rd_busy, irq_any, wr_err_next, rd_err_next, bus_reset_next};
+      STATUS_INDEX:     register_value = {23'd0, rd_split_err_next, bus_live, drain, wr_busy, rd_busy, irq_any, wr_err_next, rd_err_next, bus_reset_next};
       IRQ_ENABLE_INDEX: register_value = irq_enable_q;
       IRQ_RAW_INDEX:    register_value = irq_raw;
       default:          register_value = '0;
