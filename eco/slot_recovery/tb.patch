diff -ruN a/tb/tb_runs.svh b/tb/tb_runs.svh
--- a/tb/tb_runs.svh	2026-12-24 16:32:22.872033744 +0000
+++ b/tb/tb_runs.svh	2026-12-24 16:32:22.877126547 +0000
@@ -294,6 +294,11 @@
   // RUN: passthrough
   task automatic run_passthrough();
     start_case("passthrough");
+    // the run without +check_recovery checks the passthrough frames
+    if ($test$plusargs("check_recovery")) begin
+      run_late_line0();
+      return;
+    end
     bring_up_case(1'b1);
     phase = "passthrough";
     expect_read(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
@@ -311,28 +316,67 @@
   // is binned in time but line 0's words may be late
   localparam int LATE_VSYNC_TO_DE = 204;
 
+  // With +check_recovery, one frame for each count, in this order. From 204 to 211, line 0's
+  // pixel events move two core cycles at a time against the fetch, which starts at the VSYNC
+  // edge; the larger counts leave no word late. The case slot_recovery has the workload's
+  // layers, with pixels for which every set of missed slots changes every pixel of line 0's
+  // first span, so SLOT_UNDERFLOW must be set exactly in the frames with a pixel that differs.
+  localparam int RECOVERY_FRAMES = 10;
+  localparam int RECOVERY_VSYNC_TO_DE [RECOVERY_FRAMES] = '{204, 205, 206, 207, 208, 209, 210,
+                                                           211, 260, 511};
+
   task automatic run_late_line0();
     int frame;
+    int frames;
+    int cycles [RECOVERY_FRAMES];
+    string name;
     phase = "late words on line 0";
-    load_case("workload");
+    check_recovery = $test$plusargs("check_recovery");
+    name = check_recovery ? "slot_recovery" : "workload";
+    frames = check_recovery ? RECOVERY_FRAMES : 1;
+    for (int f = 0; f < frames; f++)
+      cycles[f] = check_recovery ? RECOVERY_VSYNC_TO_DE[f] : LATE_VSYNC_TO_DE;
+    load_case(name);
     missed_mem[frame_width * MISSED_SETS - 1] = NO_PIXEL;
-    $readmemh(case_file("workload", "missed0.hex"), missed_mem);
+    $readmemh(case_file(name, "missed0.hex"), missed_mem);
     if (missed_mem[frame_width * MISSED_SETS - 1] === NO_PIXEL)
       error("line 0 values with missed slots missing or short");
     missed_slot = case_first_slot;
-    check_recovery = $test$plusargs("check_recovery");
     load_images();
     send_set(0);
     spi_write(ADDRESS_STATUS, 32'h3F);
     commit_mid_frame(case_ctrl, frame);
-    loose_frame = frame;
+    if (frame + frames > MAX_FRAMES) begin
+      error("bench: frame log too short");
+      return;
+    end
+    loose_first = frame;
+    loose_last = frame + frames - 1;
     line0_missed = 0;
-    shorten_vertical_blanking(LATE_VSYNC_TO_DE);
+    for (int f = 0; f < frames; f++)
+      frame_missed[frame + f] = 0;
+
+    // SLOT_UNDERFLOW of each frame is read once its line 0 has left, and cleared before the next
+    for (int f = 0; f < frames; f++) begin
+      shorten_vertical_blanking(cycles[f]);
+      if (out_frames != frame + f)
+        error("bench: short vertical blanking not in the frame expected");
+      wait_input_line(3);
+      expect_read(ADDRESS_STATUS, STATUS_SLOT_UNDERFLOW,
+                  frame_missed[frame + f] > 0 ? STATUS_SLOT_UNDERFLOW : 32'h0,
+                  $sformatf("SLOT_UNDERFLOW after line 0, first DE %0d cycles after VSYNC",
+                            cycles[f]));
+      spi_write(ADDRESS_STATUS, STATUS_SLOT_UNDERFLOW);
+    end
     restore_vertical_blanking();
-    check_frame(frame, KIND_OVERLAY, case_first_slot, "short vertical blanking");
+
+    for (int f = 0; f < frames; f++) begin
+      check_frame(frame + f, KIND_OVERLAY, case_first_slot,
+                  $sformatf("first DE %0d vin_clk cycles after VSYNC", cycles[f]));
+      $display("first DE %0d cycles after VSYNC: %0d pixels of line 0 showed a slot transparent",
+               cycles[f], frame_missed[frame + f]);
+    end
     $display("%0d pixels of line 0 showed a slot transparent", line0_missed);
-    expect_read(ADDRESS_STATUS, STATUS_SLOT_UNDERFLOW,
-                line0_missed > 0 ? STATUS_SLOT_UNDERFLOW : 32'h0, "SLOT_UNDERFLOW after line 0");
   endtask
 
   // RUN: formats
diff -ruN a/tb/tb_video.svh b/tb/tb_video.svh
--- a/tb/tb_video.svh	2026-12-24 16:32:22.872224101 +0000
+++ b/tb/tb_video.svh	2026-12-24 16:32:22.877309650 +0000
@@ -254,15 +254,17 @@
   longint shift_from = -1;
   real latency_shift = 0.0;
 
-  // Line 0 of frame loose_frame may show slots transparent: missed_mem holds, for each pixel
-  // of line 0 and each set of missed slots (bit k for slot k), the model's value for set
-  // missed_slot. With +check_recovery, only line 0's first span may differ from the model.
+  // Line 0 of frames loose_first to loose_last may show slots transparent: missed_mem holds, for
+  // each pixel of line 0 and each set of missed slots (bit k for slot k), the model's value for
+  // set missed_slot. With +check_recovery, only line 0's first span may differ from the model.
   localparam int MISSED_WIDTH = 256;
   localparam int MISSED_SETS = 64;
   logic [18:0] missed_mem [0:MISSED_WIDTH*MISSED_SETS-1];
   int missed_slot = -1;
-  int loose_frame = -1;
+  int loose_first = -1;
+  int loose_last = -1;
   int line0_missed = 0;
+  int frame_missed [0:MAX_FRAMES-1];
   bit check_recovery = 1'b0;
 
   function automatic void close_frame();
@@ -433,14 +435,17 @@
           continue;
         expected = expect_mem[cand_slot[c] * MAX_PIXELS + pixel];
         missed = 1'b0;
-        if ({1'b0, rgb} !== expected && frame_index == loose_frame && rec_y[slot] == 0
+        if ({1'b0, rgb} !== expected && frame_index >= loose_first && frame_index <= loose_last
+            && rec_y[slot] == 0
             && cand_slot[c] == missed_slot && rec_x[slot] < MISSED_WIDTH
             && !(check_recovery && rec_x[slot] >= 64))
           for (int set = 1; set < MISSED_SETS; set++)
             if ({1'b0, rgb} === missed_mem[rec_x[slot] * MISSED_SETS + set])
               missed = 1'b1;
-        if (missed && report)
+        if (missed && report) begin
           line0_missed++;
+          frame_missed[frame_index]++;
+        end
         if ({1'b0, rgb} !== expected && !missed) begin
           cand_errors[c]++;
           if (report && cand_count == 1 && printed_in_frame < 8) begin
