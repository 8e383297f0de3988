READ_COUNTS loads COUNTS and FREE only when it ends OK. The load moves from
the cycle the answer is taken to the cycle the command completes, so neither
an answer of ABORTED (MBIST pending or running) nor a core reset that meets
the command changes them.

--- a/rtl/top/mle_ahb.v
+++ b/rtl/top/mle_ahb.v
@@ -267,15 +267,17 @@
                 command_answered <= 1'b1;
                 command_code <= reply_code;
                 command_handle <= reply_handle;
-                if (send_op == OP_READ_COUNTS) begin
-                    counts_value <= reply_counts;
-                    free_value <= reply_free;
-                end
             end
 
+            // Counts only from an answer that completes, so an ABORTED
+            // READ_COUNTS leaves them as they were
             if (command_answered & ~command_ack) begin
                 command_answered <= 1'b0;
                 command_done <= 1'b1;
+                if ((send_op == OP_READ_COUNTS) & (command_code != CODE_ABORTED)) begin
+                    counts_value <= reply_counts;
+                    free_value <= reply_free;
+                end
             end
         end
     end
