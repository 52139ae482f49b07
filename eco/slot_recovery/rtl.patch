diff --git a/rtl/cdu_slot.v b/rtl/cdu_slot.v
--- a/rtl/cdu_slot.v
+++ b/rtl/cdu_slot.v
@@ -461,6 +461,7 @@
     wire                 pixel_ready;
     wire                 take;
     wire                 miss;
+    wire                 drop;
     wire                 discard;
     wire [5:0]           shared_channel;
     wire [13:0]          shared_product;
@@ -477,12 +478,17 @@
     assign retire = pixel_event & (ev_x == output_span[23:13]);
 
     // After an underflow the late pixel is discarded on arrival, so later
-    // pixels keep their place.
+    // pixels keep their place. A missed pixel that is already at the head
+    // but not yet steady is dropped in the event cycle itself. Discarded
+    // one cycle later, it would let the next pixel reach the head only in
+    // the next event cycle, again too late, and the slot would miss the
+    // rest of the line.
     assign pixel_ready = head_valid & head_steady & (owed == 7'd0);
     assign take = need & pixel_ready;
     assign miss = need & ~pixel_ready;
+    assign drop = miss & head_valid & (owed == 7'd0);
     assign discard = head_valid & (owed != 7'd0);
-    assign head_pop = take | discard;
+    assign head_pop = take | drop | discard;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -490,7 +496,7 @@
         end else if (clear) begin
             owed <= 7'd0;
         end else begin
-            owed <= owed + {6'd0, miss & ~(&owed)} - {6'd0, discard};
+            owed <= owed + {6'd0, miss & ~drop & ~(&owed)} - {6'd0, discard};
         end
     end
 
