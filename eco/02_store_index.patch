# ------------------------------------------------------------------
# 02_store_index.patch
# Range assertions on the tail and route store reads
# ------------------------------------------------------------------

--- a/rtl/rtr_route.sv
+++ b/rtl/rtr_route.sv
@@ -536,6 +536,11 @@
             !served[v] || route_ok);
         a_more_request: assert property (@(posedge clk) disable iff (rst)
             !sa_req_more[v] || sa_req[v]);
+
+        // The route store is read for the packet behind a granted tail,
+        // unless its write is still pending.
+        a_route_store_index: assert property (@(posedge clk) disable iff (rst)
+            !(served[v] && front_tail[v] && !store_pending) || next_local[v] <= LOCAL_W'(SHARE - 1));
     end
 
 endmodule
--- a/rtl/rtr_vc_buffer.sv
+++ b/rtl/rtr_vc_buffer.sv
@@ -190,6 +190,11 @@
             !arrive[v] || count < COUNT_W'(SHARE));
         a_served_front: assert property (@(posedge clk) disable iff (rst)
             !served[v] || count != '0);
+
+        // The tail store is read for the flit behind the front, which a
+        // grant uses only while two or more flits are buffered.
+        a_tail_store_index: assert property (@(posedge clk) disable iff (rst)
+            !(served[v] && count > COUNT_W'(1)) || read_index <= LOCAL_W'(SHARE - 1));
     end
 
     for (genvar v = VCS; v < 8; v++) begin : g_unused
