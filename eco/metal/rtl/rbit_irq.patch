--- a/rtl/rbit_irq.sv
+++ b/rtl/rbit_irq.sv
@@ -4,6 +4,7 @@
   input  logic        fside_rst,
   input  logic [31:0] irq_in,
   input  logic [31:0] irq_enable,
+  input  logic        bus_error,   // RD_ERR or WR_ERR, on line 31
   output logic        irq_any,
 
   input  logic        bus_clk,
@@ -11,19 +12,22 @@
   output logic [31:0] irq
 );
 
+  logic [31:0] irq_line;
   logic [31:0] masked_q;
   logic        any_q;
   logic [31:0] masked_seen;
   logic [31:0] irq_q;
 
   // FABRIC DOMAIN
+  assign irq_line = {irq_in[31] | bus_error, irq_in[30:0]};
+
   always_ff @(posedge fabric_clk) begin
     if (fside_rst) begin
       masked_q <= '0;
       any_q    <= 1'b0;
     end else begin
-      masked_q <= irq_in & irq_enable;
-      any_q    <= |(irq_in & irq_enable);
+      masked_q <= irq_line & irq_enable;
+      any_q    <= |(irq_line & irq_enable);
     end
   end
 
