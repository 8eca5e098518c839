--- a/rtl/bank_scheduler.sv
+++ b/rtl/bank_scheduler.sv
@@ -71,6 +71,8 @@
     // Revision B rewires its loads on the routed design, so it must survive as a net.
     (* keep *)
     logic [3:0]           oldest;
+    logic                 anchor_first;
+    logic [3:0]           first_choice;
     logic [3:0][1:0]      first_grant;
 
     logic [3:0][8:0]      window_end;
@@ -128,6 +130,7 @@
 
     // Grant the oldest carrier first
     always_comb begin
+        anchor_first = pend[0] >= 5'd3 && request[0] != '0;
         for (int k = 0; k < 4; k++) begin
             oldest[k] = active[k];
             for (int j = 0; j < 4; j++) begin
@@ -135,8 +138,11 @@
                     oldest[k] = oldest[k] && (!active[j] || older[k][j]);
                 end
             end
-            first_grant[k][0] = oldest[k] && request[k][0];
-            first_grant[k][1] = oldest[k] && !request[k][0];
+
+            // Put carrier 0 first at three or more pending chips
+            first_choice[k] = anchor_first ? k == 0 : oldest[k];
+            first_grant[k][0] = first_choice[k] && request[k][0];
+            first_grant[k][1] = first_choice[k] && !request[k][0];
         end
     end
 
