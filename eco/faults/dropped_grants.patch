deliberate test bug: STATUS[24:16] counts the warps opened without the grants taken

--- a/build/qdu_eco1/source/rtl/qdu_csr.sv
+++ b/build/qdu_eco1/source/rtl/qdu_csr.sv
@@ -168,7 +168,7 @@
       ring_full_event <= ev_ring_full;
       fill_ready_status <= fill_ready;
       open_warps_status <= open_warps;
-      ids_in_use_status <= ring_head - grants_count[ID_BITS:0];
+      ids_in_use_status <= ring_head;
     end
   end
 
