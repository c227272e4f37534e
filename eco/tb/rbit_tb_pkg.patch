--- a/tb/rbit_tb_pkg.sv
+++ b/tb/rbit_tb_pkg.sv
@@ -53,6 +53,7 @@
   localparam int STATUS_WR_BUSY = 5;
   localparam int STATUS_DRAIN = 6;
   localparam int STATUS_BUS_LIVE = 7;
+  localparam int STATUS_RD_SPLIT_ERR = 8;
 
   // REGISTER ADDRESSES
   localparam logic [11:0] ADDR_ID = 12'h000;
