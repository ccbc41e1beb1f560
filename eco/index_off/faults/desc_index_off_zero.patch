# deliberate test bug: descriptor bit 5 stays 0 on a passed-over hit
--- a/rtl/dcr_rob.sv
+++ b/rtl/dcr_rob.sv
@@ -589,7 +589,7 @@
       desc_restart_q    <= restart_q;
       desc_sketch_hit_q <= sketch_hit_q[release_entry];
       desc_index_hit_q  <= index_hit_q[release_entry];
-      desc_index_off_q  <= passed_q[release_entry];
+      desc_index_off_q  <= 1'b0;
       desc_seq_q        <= release_count_q;
       desc_length_q     <= release_word0_q[16:0];
       desc_samples_q    <= release_word0_q[31:17];
