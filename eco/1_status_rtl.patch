--- a/rtl/qdu.sv
+++ b/rtl/qdu.sv
@@ -394,7 +394,6 @@
     .fill_ready    (fill_ready),
     .open_warps    (open_warps),
     .ring_head     (ring_head),
-    .ring_tail     (ring_tail),
     .ev_quads_in   (ev_quads_in),
     .ev_warp_sent  (ev_warp_sent),
     .ev_grant      (ev_grant),
--- a/rtl/qdu_csr.sv
+++ b/rtl/qdu_csr.sv
@@ -31,7 +31,6 @@
   input  logic                    fill_ready,
   input  logic [2:0]              open_warps,
   input  logic [ID_BITS:0]        ring_head,
-  input  logic [ID_BITS:0]        ring_tail,
 
   // Events
   input  logic [2:0]              ev_quads_in,
@@ -132,6 +131,10 @@
   assign cfg_loaded = !need_config;
 
   // Event and status registers
+  // IDs in use are the warps opened, which the ring head counts, less the grants
+  // taken. Both counts wrap at 512 and at most 256 IDs are in use, so the 9-bit
+  // difference is exact. The ring tail is not used: it passes an ID only when
+  // every older ID is decided, and a grant may still wait after it has passed.
   logic [2:0]       quads_in_event;
   logic             warp_sent_event;
   logic             grant_event;
@@ -165,7 +168,7 @@
       ring_full_event <= ev_ring_full;
       fill_ready_status <= fill_ready;
       open_warps_status <= open_warps;
-      ids_in_use_status <= ring_head - ring_tail;
+      ids_in_use_status <= ring_head - grants_count[ID_BITS:0];
     end
   end
 
