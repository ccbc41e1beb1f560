# deliberate test bug: hresetn reloads INDEX_CTRL.OFF as 0 instead of the core's value
--- a/rtl/dcr_regs.sv
+++ b/rtl/dcr_regs.sv
@@ -180,7 +180,7 @@
 
   always_ff @(posedge hclk) begin
     if (fabric_rst) begin
-      index_off_q <= core_index_off_sync && core_reset_n_sync;
+      index_off_q <= 1'b0;
     end else if (write_strobe && dp_index_q == REG_INDEX_CTRL[5:2]) begin
       index_off_q <= ahb_hwdata[0];
     end
