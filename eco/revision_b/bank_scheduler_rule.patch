--- a/tests/formal/bank_scheduler_rule.sv
+++ b/tests/formal/bank_scheduler_rule.sv
@@ -130,6 +130,13 @@
             end
         end
 
+        // Put carrier 0 first at three or more pending chips
+        if (pend[0] >= 5'd3 && request[0] != '0) begin
+            first_valid = 1'b1;
+            first_carrier = 2'd0;
+            first_half = !request[0][0];
+        end
+
         // Grant the second request
         second_half = !first_half;
         for (int c = 0; c < 4; c++) begin
