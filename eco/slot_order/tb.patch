diff -ruN a/tb/crombec_tb.sv b/tb/crombec_tb.sv
--- a/tb/crombec_tb.sv	2026-12-26 00:45:59.164935994 +0000
+++ b/tb/crombec_tb.sv	2026-12-26 00:51:51.886126070 +0000
@@ -182,6 +182,7 @@
       "spi": run_spi();
       "mbist": run_mbist();
       "workload": run_workload();
+      "slot_order": run_slot_order();
       default: error({"unknown run ", test_name});
     endcase
     finish_run();
diff -ruN a/tb/tb_runs.svh b/tb/tb_runs.svh
--- a/tb/tb_runs.svh	2026-12-26 00:45:59.168055354 +0000
+++ b/tb/tb_runs.svh	2026-12-26 01:04:55.425507587 +0000
@@ -1136,3 +1136,114 @@
     cycles_per_pixel = real'(count_cycles) / real'(count_pixels);
     $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel);
   endtask
+
+  // RUN: slot_order
+  // Eight layers over the whole frame with the least blanking the part accepts: 16 pixels in
+  // every line, and exactly 512 vin_clk cycles from the VSYNC leading edge to the first DE in the
+  // two frames checked. The last tile span of a line is 1 or 2 pixels wide, so the next line's
+  // first pixel events follow it closely in every slot. The expected pixels depend on NUM_SLOTS,
+  // which the pins do not show, so +slots=N (6 to 8, default 6) selects the cases made for it.
+  localparam int ORDER_CASES = 5;
+  localparam int ORDER_BLANKING = 16;
+  localparam int ORDER_VSYNC_TO_DE = 512;
+
+  // A case of another frame size: rst_n, then the case's video from its last lines
+  task automatic restart_case(input string name);
+    assert_reset(10.0);
+    frame_width = 0;
+    load_case(name);
+    start_video(first_active_line() + frame_height - 2);
+    #(1000.0);
+    release_reset();
+    monitor_search(KIND_PASS);
+    wait_lock(name);
+  endtask
+
+  // A commit that lands in the middle of the frame's active lines, even in a frame of 6 lines
+  task automatic commit_at_line(input logic [31:0] ctrl, output int frame);
+    wait_input_line(1);
+    spi_write(ADDRESS_CTRL, ctrl | CTRL_COMMIT);
+    frame = out_frames;
+  endtask
+
+  // vin_clk cycles from the sample on the pins to the next sample with DE
+  task automatic cycles_to_de(output int cycles);
+    longint start;
+    start = src_n;
+    do
+      @(source_driven);
+    while (!vin_de);
+    cycles = int'(src_n - start);
+  endtask
+
+  task automatic load_one_missed();
+    int last;
+    last = frame_width * frame_height * ONE_MISSED_SLOTS - 1;
+    one_missed_mem[last] = 19'h7FFFF;
+    $readmemh(case_file(case_name, "one_missed.hex"), one_missed_mem);
+    if (one_missed_mem[last] === 19'h7FFFF)
+      error({"values with one slot transparent missing or short: ", case_name});
+    one_missed_set = case_first_slot;
+    for (int k = 0; k <= ONE_MISSED_SLOTS; k++)
+      one_missed_count[k] = 0;
+  endtask
+
+  task automatic run_slot_order();
+    int slots;
+    int frame;
+    int first_de [2];
+    string names [ORDER_CASES];
+    string name;
+    names = '{"a8_65", "argb_65", "mixed_66", "a8_129", "mixed_129"};
+    if (!$value$plusargs("slots=%d", slots))
+      slots = 6;
+    if (slots < 6 || slots > 8)
+      error($sformatf("bench: +slots=%0d, but NUM_SLOTS is 6 to 8", slots));
+    $display("slot order cases for NUM_SLOTS = %0d", slots);
+
+    for (int c = 0; c < ORDER_CASES; c++) begin
+      name = $sformatf("slot_order/%0d_slots/%s", slots, names[c]);
+      if (c == 0)
+        start_case(name);
+      else
+        restart_case(name);
+      if (line_total - frame_width != ORDER_BLANKING)
+        error($sformatf("bench: %0d pixels of horizontal blanking in %s, %0d intended",
+                        line_total - frame_width, name, ORDER_BLANKING));
+      load_one_missed();
+
+      // FRAME first, with overlays off, so that no frame of the wrong size sets GEOMETRY later
+      phase = {"bring-up ", name};
+      set_frame_size();
+      commit_at_line(polarity_bits(), frame);
+      load_images();
+      send_set(0);
+      wait (out_frames > frame);
+      spi_write(ADDRESS_STATUS, 32'h3F);
+      commit_at_line(case_ctrl, frame);
+
+      phase = name;
+      for (int f = 0; f < 2; f++) begin
+        shorten_vertical_blanking(ORDER_VSYNC_TO_DE);
+        cycles_to_de(first_de[f]);
+      end
+      restore_vertical_blanking();
+      for (int f = 0; f < 2; f++) begin
+        if (first_de[f] != ORDER_VSYNC_TO_DE)
+          error($sformatf("bench: frame %0d has its first DE %0d vin_clk cycles after VSYNC",
+                          frame + f, first_de[f]));
+        check_frame(frame + f, KIND_OVERLAY, case_first_slot,
+                    $sformatf("%s, first DE %0d cycles after VSYNC", name, first_de[f]));
+      end
+      expect_read(ADDRESS_STATUS, STATUS_SLOT_UNDERFLOW, 32'h0,
+                  {"SLOT_UNDERFLOW after two frames of ", name});
+      expect_read(ADDRESS_STATUS, 32'hFF, running_status(case_first_slot), {"status ", name});
+      for (int k = 0; k < ONE_MISSED_SLOTS; k++)
+        if (one_missed_count[k] > 0)
+          $display("%s: %0d differing pixels as with slot %0d transparent", name,
+                   one_missed_count[k], k);
+      if (one_missed_count[ONE_MISSED_SLOTS] > 0)
+        $display("%s: %0d differing pixels given by no single transparent slot", name,
+                 one_missed_count[ONE_MISSED_SLOTS]);
+    end
+  endtask
diff -ruN a/tb/tb_video.svh b/tb/tb_video.svh
--- a/tb/tb_video.svh	2026-12-26 00:45:59.167571935 +0000
+++ b/tb/tb_video.svh	2026-12-26 00:51:42.729788665 +0000
@@ -2,7 +2,7 @@
   localparam int MAX_PIXELS = 16384;
   localparam int MAX_SETS = 8;
   localparam int MAX_WRITES = 2048;
-  localparam int MAX_FRAMES = 64;
+  localparam int MAX_FRAMES = 1024;
   localparam int CASE_FIELDS = 27;
   localparam logic [31:0] UNREAD = 32'hDEAD_BEEF;
   localparam logic [18:0] NO_PIXEL = 19'h40000;
@@ -267,6 +267,29 @@
   int frame_missed [0:MAX_FRAMES-1];
   bit check_recovery = 1'b0;
 
+  // A pixel of set one_missed_set that differs from the model is compared with the model's
+  // values for one slot alone transparent, slot k at pixel * 8 + k, and is reported and counted
+  // with the slots that give it; one_missed_count[8] counts those that no single slot gives
+  localparam int ONE_MISSED_SLOTS = 8;
+  logic [18:0] one_missed_mem [0:ONE_MISSED_SLOTS*MAX_PIXELS-1];
+  int one_missed_set = -1;
+  int one_missed_count [0:ONE_MISSED_SLOTS];
+
+  function automatic string note_one_missed(input int pixel, input logic [17:0] rgb);
+    string text;
+    text = "";
+    for (int k = 0; k < ONE_MISSED_SLOTS; k++)
+      if ({1'b0, rgb} === one_missed_mem[pixel * ONE_MISSED_SLOTS + k]) begin
+        one_missed_count[k]++;
+        text = {text, $sformatf(" %0d", k)};
+      end
+    if (text == "") begin
+      one_missed_count[ONE_MISSED_SLOTS]++;
+      return ", given by no single transparent slot";
+    end
+    return {", as with slot", text, " transparent"};
+  endfunction
+
   function automatic void close_frame();
     int matched;
     if (!frame_open)
@@ -395,6 +418,7 @@
     logic [18:0] expected;
     real expected_latency;
     bit missed;
+    string explained;
     slot = int'(n % RING);
     faults = 0;
     if (de !== rec_de[slot] || hs !== rec_hs[slot] || vs !== rec_vs[slot]) begin
@@ -448,11 +472,12 @@
         end
         if ({1'b0, rgb} !== expected && !missed) begin
           cand_errors[c]++;
+          explained = report && cand_slot[c] == one_missed_set ? note_one_missed(pixel, rgb) : "";
           if (report && cand_count == 1 && printed_in_frame < 8) begin
             printed_in_frame++;
-            error($sformatf("pixel (%0d, %0d): out %05h, model %05h (set %0d, input %05h)",
+            error($sformatf("pixel (%0d, %0d): out %05h, model %05h (set %0d, input %05h)%s",
                             rec_x[slot], rec_y[slot], rgb, expected, cand_slot[c],
-                            rec_rgb[slot]));
+                            rec_rgb[slot], explained));
           end
         end
       end
