diff -u a/rtl/cdu_fetch.v b/rtl/cdu_fetch.v
--- a/rtl/cdu_fetch.v
+++ b/rtl/cdu_fetch.v
@@ -1,4 +1,7 @@
 // Fetch scheduler: walks the frame's lines and tile spans and sends one span command to every slot.
+// The commands go out from slot NUM_SLOTS-1 down to slot 0. Slot NUM_SLOTS-1 blends first in the
+// chain and meets each pixel event first, slot 0 NUM_SLOTS-1 cycles later, so every slot receives
+// its command the same number of cycles ahead of its own event.
 module cdu_fetch #(
     parameter NUM_SLOTS = 8
 ) (
@@ -161,14 +164,14 @@
                 LIST: begin
                     list_wait <= list_wait + 2'd1;
                     if (list_wait == 2'd3) begin
-                        slot <= 3'd0;
+                        slot <= LAST_SLOT[2:0];
                         state <= ISSUE;
                     end
                 end
 
                 ISSUE: begin
-                    slot <= slot + 3'd1;
-                    if (slot == LAST_SLOT[2:0]) begin
+                    slot <= slot - 3'd1;
+                    if (slot == 3'd0) begin
                         state <= SPAN;
                     end
                 end
