--- a/rtl/rancagua_bit.sv
+++ b/rtl/rancagua_bit.sv
@@ -387,6 +387,7 @@
     .fside_rst  (channel_rst),
     .irq_in     (irq_request),
     .irq_enable (irq_enable),
+    .bus_error  (status[1] | status[2]),
     .irq_any    (irq_any),
     .bus_clk    (bus_clk),
     .bus_rst    (bus_rst),
