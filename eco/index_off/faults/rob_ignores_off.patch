# deliberate test bug: the request pointer ignores OFF and requests every sketch hit
--- a/rtl/dcr_rob.sv
+++ b/rtl/dcr_rob.sv
@@ -286,9 +286,9 @@
   // The view of the entry under the pointer is registered and cleared for one cycle after each step. With the
   // index off, a hit is passed over like a miss, without waiting for the flush handshake.
   assign request_entry = request_count_q[5:0];
-  assign request_pass  = request_view_q && request_view_hit_q && index_off;
-  assign request_skip  = request_view_q && (!request_view_hit_q || index_off);
-  assign request_issue = request_view_q && request_view_hit_q && !index_off && !flush_open_q && !request_valid_q
+  assign request_pass  = 1'b0;
+  assign request_skip  = request_view_q && !request_view_hit_q;
+  assign request_issue = request_view_q && request_view_hit_q && !flush_open_q && !request_valid_q
                          && !request_read_q && !lookup_taken;
 
   always_ff @(posedge gated_clk) begin
