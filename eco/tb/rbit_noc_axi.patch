--- a/tb/rbit_noc_axi.sv
+++ b/tb/rbit_noc_axi.sv
@@ -66,6 +66,7 @@
   int rresp_error_percent = 0;
   int bresp_error_percent = 0;
   int exokay_percent = 0;
+  logic [1:0] resp_by_addr [logic [27:0]];   // RRESP of chosen beat addresses
 
   // SCRIPTED READ DATA
   // With r_scripted set, only the beat at the address at the head of r_script is returned, and not before
@@ -195,8 +196,10 @@
       key = pending_access[i];
       if (key >= 0 && reads.exists(key) && reads[key].access <= cycle) begin
         for (int beat = 0; beat <= reads[key].len; beat++) begin
-          read_data[key * 16 + beat] = memory_read(reads[key].addr + 28'(beat));
-          read_resp[key * 16 + beat] = response();
+          logic [27:0] addr;
+          addr = reads[key].addr + 28'(beat);
+          read_data[key * 16 + beat] = memory_read(addr);
+          read_resp[key * 16 + beat] = resp_by_addr.exists(addr) ? resp_by_addr[addr] : response();
         end
         reads[key].accessed = 1;
       end
