diff -ruN a/model/crombec_model.py b/model/crombec_model.py
--- a/model/crombec_model.py	2026-12-24 16:32:22.882886492 +0000
+++ b/model/crombec_model.py	2026-12-24 16:32:22.886471376 +0000
@@ -292,6 +292,63 @@
     return entry_layer, first, last
 
 
+# SLOT OUTPUT
+
+OWED_CEILING = 127
+
+
+def slot_line(ready, events, ceiling=OWED_CEILING):
+    """Outcome of one slot over one line under the rule for late pixels.
+
+    ready[k] is the first core cycle in which pixel k could stand at the head of the slot's pixel
+    pipeline (the cycle after it reached the place behind the head), and events are the core
+    cycles of the pixel events that need a pixel, in order and at least two cycles apart. A pixel
+    stands at the head from ready[k] or from the cycle after the pixel before it left, whichever
+    is later. At an event the slot shows the head pixel if it stood there in the cycle before.
+    Otherwise the pixel is missed and shown transparent, and it is dropped: in the event cycle if
+    it stands at the head, else in the cycle it arrives. While missed pixels are owed, each
+    arriving pixel leaves in its first cycle at the head. A miss with ceiling pixels owed is not
+    counted, so that pixel and every later one are shown one place late.
+
+    Returns (shown, arrivals, departures): for each event the index of the pixel shown or None,
+    and the cycles at which pixels reached and left the head up to the last event.
+    """
+    if any(later - earlier < 2 for earlier, later in zip(events, events[1:])):
+        raise ValueError("events must be at least two cycles apart")
+    if any(later < earlier for earlier, later in zip(ready, ready[1:])):
+        raise ValueError("pixels must be ready in order")
+    shown = []
+    arrivals = []
+    departures = []
+    if not events:
+        return shown, arrivals, departures
+    head = None
+    owed = 0
+    event = 0
+    start = min(ready[:1] + events[:1])
+    for cycle in range(start, events[-1] + 1):
+        if head is None and len(arrivals) < len(ready) and ready[len(arrivals)] <= cycle:
+            head = len(arrivals)
+            arrivals.append(cycle)
+        discard = head is not None and owed > 0
+        take = False
+        missed = False
+        if event < len(events) and events[event] == cycle:
+            take = head is not None and owed == 0 and arrivals[head] <= cycle - 1
+            missed = not take
+            shown.append(head if take else None)
+            event += 1
+        drop = missed and head is not None and owed == 0
+        if missed and not drop and owed < ceiling:
+            owed += 1
+        if discard:
+            owed -= 1
+        if discard or take or drop:
+            departures.append(cycle)
+            head = None
+    return shown, arrivals, departures
+
+
 # FRAME
 
 def compose(width, height, descriptors, memory, frame_in, num_slots=NUM_SLOTS, missed=0):
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-24 16:32:22.883170264 +0000
+++ b/model/make_cases.py	2026-12-24 16:32:22.886835219 +0000
@@ -6,8 +6,9 @@
 
 from crombec_model import (  # noqa: E402
     ADDRESS_CTRL, ADDRESS_FRAME, ADDRESS_STATUS, ADDRESS_MEMORY, CTRL_COMMIT, CTRL_HS_LOW, CTRL_OVL_EN,
-    CTRL_VS_LOW, DESCRIPTOR_COUNT, NUM_SLOTS, STATUS_BIN_OVERFLOW, WORD_MODE, Compositor,
-    Descriptor, compose, descriptor_address, join_rgb, mode_word, pos_word, size_word, src_word)
+    CTRL_VS_LOW, DESCRIPTOR_COUNT, MEMORY_BYTES, NUM_SLOTS, STATUS_BIN_OVERFLOW, TILE_WIDTH,
+    WORD_MODE, Compositor, Descriptor, compose, descriptor_address, join_rgb, mode_word, pos_word,
+    size_word, src_word)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES_DIR = os.path.join(ROOT, "tests", "cases")
@@ -259,17 +260,60 @@
     return dict(width=100, height=70, ctrl=CTRL_OVL_EN, images=[(base, image)], sets=sets)
 
 
-def case_workload():
-    base = 0x0000
-    image = random_argb(91, 300)
+def workload_layers(base):
     layers = {}
     for index in range(NUM_SLOTS):
         layers[index] = argb(0, 0, 160, 66, base + 16 * index, 2 * (index % 3),
                              galpha=255 - 9 * index)
+    return layers
+
+
+def case_workload():
+    base = 0x0000
+    image = random_argb(91, 300)
     # Also the values of line 0 for every set of slots that miss it, for a frame whose line 0
     # comes too early for its words
     return dict(width=160, height=66, ctrl=CTRL_OVL_EN, images=[(base, image)],
-                sets=[layer_set(layers)], missed_line0=True)
+                sets=[layer_set(workload_layers(base))], missed_line0=True)
+
+
+def hidden_misses(descriptors, image, width):
+    """Pixels of line 0's first span that some set of missed slots leaves as they are."""
+    memory = bytearray(MEMORY_BYTES)
+    memory[0:len(image)] = image
+    line_in = [[input_pixel(x, 0) for x in range(width)]]
+    lines = [compose(width, 1, descriptors, memory, line_in, NUM_SLOTS, missed)[0][0]
+             for missed in range(1 << NUM_SLOTS)]
+    return [x for x in range(TILE_WIDTH)
+            if any(line[x] == lines[0][x] for line in lines[1:])]
+
+
+def middle_alpha_argb(generator):
+    alpha = generator.randrange(3, 9)
+    return ((alpha << 12) | generator.randrange(4096)).to_bytes(2, "little")
+
+
+def case_slot_recovery():
+    # The workload's layers, so the same words come late, with pixels of middle alpha drawn again
+    # until every set of missed slots changes every pixel of line 0's first span: a miss there
+    # always shows at the pins
+    base = 0x0000
+    descriptors = layer_set(workload_layers(base))
+    generator = random.Random(93)
+    image = bytearray()
+    for _ in range(300):
+        image += middle_alpha_argb(generator)
+    for _ in range(200):
+        hidden = hidden_misses(descriptors, image, 160)
+        if not hidden:
+            break
+        for x in hidden:
+            address = descriptors[generator.randrange(NUM_SLOTS)].pixel_address(x, 0) - base
+            image[address:address + 2] = middle_alpha_argb(generator)
+    else:
+        raise ValueError("slot_recovery: no image found in which every miss shows")
+    return dict(width=160, height=66, ctrl=CTRL_OVL_EN, images=[(base, image)],
+                sets=[descriptors], missed_line0=True)
 
 
 CASES = {
@@ -282,6 +326,7 @@
     "edges": case_edges,
     "commit": case_commit,
     "workload": case_workload,
+    "slot_recovery": case_slot_recovery,
 }
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 16:32:22.883326848 +0000
+++ b/model/test_model.py	2026-12-24 16:32:22.886666212 +0000
@@ -7,7 +7,7 @@
     CLASS_BLENDED, CLASS_KEYED, CLASS_OPAQUE, STATUS_BIN_OVERFLOW, STATUS_COMMIT_TAKEN,
     ADDRESS_CTRL, ADDRESS_FRAME, ADDRESS_MEMORY, CTRL_OVL_EN, CTRL_COMMIT, Compositor,
     Descriptor, bin_tile, clipped_tile, compose, descriptor_address, div255, join_rgb,
-    list_word, mode_word, pos_word, size_word, src_word, tile_columns, tile_rows)
+    list_word, mode_word, pos_word, size_word, slot_line, src_word, tile_columns, tile_rows)
 
 WIDTH = 100
 HEIGHT = 40
@@ -202,6 +202,115 @@
     assert not compositor.status & STATUS_BIN_OVERFLOW
 
 
+# Late pixels in one slot. Events come every second cycle, so a pixel shown at an event must
+# have stood at the head in the odd cycle before it.
+
+def test_slot_in_time():
+    shown, arrivals, departures = slot_line([10, 11, 62, 64], [60, 62, 64, 66])
+    assert shown == [0, 1, 2, 3]
+    # each pixel reaches the head in the cycle after its predecessor leaves
+    assert arrivals == [10, 61, 63, 65]
+    assert departures == [60, 62, 64, 66]
+
+
+def test_slot_two_misses():
+    # Pixel 0 arrives in the cycle after its event and is dropped there; pixel 1 arrives in its
+    # own event cycle, too late, and is dropped in that cycle, so pixel 2 stands at the head in
+    # cycle 43 and is shown at 44
+    shown, arrivals, departures = slot_line([41, 42, 43, 45], [40, 42, 44, 46])
+    assert shown == [None, None, 2, 3]
+    assert arrivals == [41, 42, 43, 45]
+    assert departures == [41, 42, 44, 46]
+
+
+def test_slot_late_word_in_event_cycle():
+    # Places 0 and 1 are missed. The late word's first pixel arrives in event cycle 24, where
+    # it is dropped while place 2 is missed as well; each late pixel then leaves in its first
+    # cycle at the head. Pixel 4 arrives in event cycle 28, too late, and pixel 5 is shown.
+    shown, arrivals, departures = slot_line([24, 25, 26, 27, 28, 29],
+                                            [20, 22, 24, 26, 28, 30])
+    assert shown == [None, None, None, None, None, 5]
+    assert arrivals == [24, 25, 26, 27, 28, 29]
+    assert departures == [24, 25, 26, 27, 28, 30]
+
+
+def test_slot_late_word_between_events():
+    # The same word one cycle later: its first pixel arrives in cycle 25, between two events
+    shown, arrivals, departures = slot_line([25, 26, 27, 28, 29, 30, 31],
+                                            [20, 22, 24, 26, 28, 30, 32])
+    assert shown == [None, None, None, None, None, None, 6]
+    assert departures == [25, 26, 27, 28, 29, 30, 32]
+
+
+def test_slot_miss_at_span_end():
+    # The span's last pixel (event 104) is late and arrives in the blanking before the next
+    # command's first event (140): it is dropped on arrival, so pixel 3 keeps its place
+    shown, arrivals, departures = slot_line([90, 91, 105, 106, 107], [100, 102, 104, 140, 142])
+    assert shown == [0, 1, None, 3, 4]
+    assert arrivals == [90, 101, 105, 106, 141]
+    assert departures == [100, 102, 105, 140, 142]
+
+
+def test_slot_miss_at_next_command():
+    # The next command's first pixel misses event 140 and leaves on arrival at 141; the second
+    # arrives in its own event cycle, 142, and is dropped there; the third is shown
+    shown, _, departures = slot_line([90, 91, 141, 142, 143, 144],
+                                     [100, 102, 140, 142, 144, 146])
+    assert shown == [0, 1, None, None, 4, 5]
+    assert departures == [100, 102, 141, 142, 144, 146]
+
+
+def test_slot_owed_ceiling():
+    # 127 events without a pixel: every late pixel is dropped and the next line shows in place
+    events = [20 + 2 * index for index in range(127)] + [540, 542, 544]
+    ready = [300 + index for index in range(130)]
+    shown, _, departures = slot_line(ready, events)
+    assert shown == [None] * 127 + [127, 128, 129]
+    assert departures[:127] == list(range(300, 427))
+    # one miss more than the ceiling is not counted: pixel 127 then shows one place late
+    events = [20 + 2 * index for index in range(128)] + [540, 542]
+    ready = [300 + index for index in range(131)]
+    shown, _, _ = slot_line(ready, events)
+    assert shown == [None] * 128 + [127, 128]
+    # the same with a ceiling of 3 and two uncounted misses
+    shown, _, _ = slot_line([20, 21, 22, 23, 24, 25], [10, 12, 14, 16, 18, 40, 42], ceiling=3)
+    assert shown == [None] * 5 + [3, 4]
+    shown, _, _ = slot_line([20, 21, 22, 23, 24, 25, 26], [10, 12, 14, 16, 18, 40, 42])
+    assert shown == [None] * 5 + [5, 6]
+
+
+def test_slot_recovery_bound():
+    # A slot owing n pixels at an event, whose pipeline can take a pixel in every cycle from that
+    # event on, drops them as they reach the head: three, four and five cycles after the event,
+    # then three cycles in every four, because an issue needs a free place at the start of its
+    # cycle. Every needed pixel is shown from the (2n + 5)th event after it on.
+    first = 1000
+    for owed in range(127):
+        events = [first - 2 * (owed - index) for index in range(owed)]
+        events += [first + 2 * index for index in range(3 * owed + 40)]
+        ready = [first + 3 + index + index // 3 for index in range(len(events) + 8)]
+        shown, _, _ = slot_line(ready, events)
+        missed = [index for index, pixel in enumerate(shown[owed:]) if pixel is None]
+        assert missed[-1] < 2 * owed + 5, owed
+
+
+def test_slot_clear_and_reset_restart():
+    # clear or rst_n ends the line: what was owed before is not carried into the next one
+    shown, _, _ = slot_line([], [20, 22, 24])
+    assert shown == [None, None, None]
+    shown, _, _ = slot_line([40, 41, 42], [340, 342, 344])
+    assert shown == [0, 1, 2]
+
+
+def test_slot_inputs_checked():
+    for ready, events in (([1, 2], [10, 11]), ([5, 4], [10, 12])):
+        try:
+            slot_line(ready, events)
+        except ValueError:
+            continue
+        raise AssertionError("slot_line took %r, %r" % (ready, events))
+
+
 if __name__ == "__main__":
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     for test in tests:
