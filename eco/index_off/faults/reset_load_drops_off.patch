# deliberate test bug: the load at the end of a core reset does not carry OFF
--- a/rtl/dcr_core_ctrl.sv
+++ b/rtl/dcr_core_ctrl.sv
@@ -158,7 +158,7 @@
       cfg_thr_fast  <= cfg_held_thr_fast;
       cfg_near_den  <= cfg_held_near_den;
       cfg_far_den   <= cfg_held_far_den;
-      cfg_index_off <= cfg_held_index_off;
+      cfg_index_off <= cfg_held_index_off && !cfg_held_fresh;
     end
   end
 
