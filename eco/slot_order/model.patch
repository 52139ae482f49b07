diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-26 00:45:59.168520396 +0000
+++ b/model/make_cases.py	2026-12-26 01:04:55.198002972 +0000
@@ -7,8 +7,8 @@
 from crombec_model import (  # noqa: E402
     ADDRESS_CTRL, ADDRESS_FRAME, ADDRESS_STATUS, ADDRESS_MEMORY, CTRL_COMMIT, CTRL_HS_LOW, CTRL_OVL_EN,
     CTRL_VS_LOW, DESCRIPTOR_COUNT, MEMORY_BYTES, NUM_SLOTS, STATUS_BIN_OVERFLOW, TILE_WIDTH,
-    WORD_MODE, Compositor, Descriptor, compose, descriptor_address, join_rgb, mode_word, pos_word,
-    size_word, src_word)
+    WORD_MODE, Compositor, Descriptor, bin_tile, clipped_tile, compose, descriptor_address,
+    join_rgb, mode_word, pos_word, size_word, src_word)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES_DIR = os.path.join(ROOT, "tests", "cases")
@@ -316,6 +316,130 @@
                 sets=[descriptors], missed_line0=True)
 
 
+# SLOT ORDER
+# Eight layers over the whole frame, with the least horizontal blanking, in frames whose last tile
+# span is one or two pixels wide. The expected pixels depend on NUM_SLOTS, so each value that the
+# chip accepts has cases of its own, under slot_order/N_slots.
+
+ORDER_SLOTS = (6, 7, 8)
+ORDER_HEIGHT = 6
+ORDER_LAYERS = 8
+ORDER_NAMES = ("a8_65", "argb_65", "mixed_66", "a8_129", "mixed_129")
+
+
+def order_color(layer):
+    # Far from the layers next to it in the stack
+    if layer % 2:
+        return join_rgb((4 * layer, 63, 60 - 4 * layer))
+    return join_rgb((63, 4 * layer, 8))
+
+
+def order_pixel(generator, descriptor, depth):
+    # An effective alpha near 255 / (9 - depth) gives the video and each of the eight layers about
+    # a ninth of the output, so that every layer shows through those above it
+    effective = generator.uniform(0.8, 1.25) * 255 / (ORDER_LAYERS + 1 - depth)
+    if descriptor.argb:
+        alpha = min(15, max(1, round(effective * 15 / descriptor.galpha)))
+        return ((alpha << 12) | generator.randrange(4096)).to_bytes(2, "little")
+    return bytes([min(255, round(effective * 255 / descriptor.galpha))])
+
+
+def order_columns(width):
+    """The first two and the last two pixels of every tile span."""
+    edges = (0, 1, TILE_WIDTH - 2, TILE_WIDTH - 1)
+    return sorted({x for x in range(width) if x % TILE_WIDTH in edges} | {width - 2, width - 1})
+
+
+def order_hidden(descriptors, memory, width, frame_in):
+    """Pixels at the span edges that a slot, shown transparent alone, would leave as they are."""
+    hidden = set()
+    columns = order_columns(width)
+    for num_slots in ORDER_SLOTS:
+        shown = compose(width, ORDER_HEIGHT, descriptors, memory, frame_in, num_slots)[0]
+        entries, _ = bin_tile(descriptors, clipped_tile(0, 0, width, ORDER_HEIGHT), num_slots)
+        for slot, (layer, _) in enumerate(entries):
+            missed = compose(width, ORDER_HEIGHT, descriptors, memory, frame_in, num_slots,
+                             1 << slot)[0]
+            hidden |= {(layer, x, y) for y in range(ORDER_HEIGHT) for x in columns
+                       if missed[y][x] == shown[y][x]}
+    return hidden
+
+
+def order_images(descriptors, width, seed):
+    """Image memory in which every slot, shown transparent alone, changes every pixel at the
+    span edges, where the commands of two spans meet."""
+    generator = random.Random(seed)
+    memory = bytearray(MEMORY_BYTES)
+    frame_in = input_frame(width, ORDER_HEIGHT)
+    for layer in range(ORDER_LAYERS):
+        for y in range(ORDER_HEIGHT):
+            for x in range(width):
+                value = order_pixel(generator, descriptors[layer], ORDER_LAYERS - 1 - layer)
+                address = descriptors[layer].pixel_address(x, y)
+                memory[address:address + len(value)] = value
+    for _ in range(200):
+        hidden = order_hidden(descriptors, memory, width, frame_in)
+        if not hidden:
+            return memory
+        # Half of the time another layer's pixel is drawn again, since the hidden layer's own
+        # alpha cannot help where its color equals the color beneath it
+        for layer, x, y in sorted(hidden):
+            if generator.random() < 0.5:
+                layer = generator.randrange(ORDER_LAYERS)
+            value = order_pixel(generator, descriptors[layer], ORDER_LAYERS - 1 - layer)
+            address = descriptors[layer].pixel_address(x, y)
+            memory[address:address + len(value)] = value
+    raise ValueError("slot_order: no image found in which every slot shows")
+
+
+def order_layers(name):
+    """The eight layers of one case, descriptor 7 on top, and the seed of its pixels."""
+    seed = 101 + ORDER_NAMES.index(name)
+    width = int(name.split("_")[1])
+    layers = {}
+    if name == "a8_65":
+        # Images 0x400 apart with a stride of 65 bytes, so each line starts one byte further
+        # into its word
+        for layer in range(ORDER_LAYERS):
+            layers[layer] = a8(0, 0, width, ORDER_HEIGHT, order_color(layer), 0x400 * layer,
+                               width, galpha=200)
+        return width, layers, seed
+    if name == "a8_129":
+        # With a stride of 1 byte from 0x100 apart, each line's words fall on the same byte
+        # offsets and banks as with a stride of 129 from 0x400 apart, at under a fifth of the writes
+        for layer in range(ORDER_LAYERS):
+            layers[layer] = a8(0, 0, width, ORDER_HEIGHT, order_color(layer), 0x100 * layer, 1,
+                               galpha=200)
+        return width, layers, seed
+    # Images at random places in a few hundred bytes, with short strides, so that the layers
+    # share words and each line of a layer starts at another offset within its word
+    generator = random.Random(seed)
+    for layer in range(ORDER_LAYERS):
+        galpha = 80 + 25 * (ORDER_LAYERS - 1 - layer)
+        src = generator.randrange(4 * width)
+        stride = generator.randrange(7)
+        if name.startswith("argb") or layer % 2:
+            layers[layer] = argb(0, 0, width, ORDER_HEIGHT, src & ~1, stride & ~1, galpha=galpha)
+        else:
+            layers[layer] = a8(0, 0, width, ORDER_HEIGHT, order_color(layer), src, stride,
+                               galpha=galpha)
+    return width, layers, seed
+
+
+# The same images serve the cases of every slot count
+ORDER_IMAGES = {}
+
+
+def case_slot_order(name, num_slots):
+    width, layers, seed = order_layers(name)
+    descriptors = layer_set(layers)
+    if name not in ORDER_IMAGES:
+        ORDER_IMAGES[name] = order_images(descriptors, width, seed)
+    return dict(width=width, height=ORDER_HEIGHT, ctrl=CTRL_OVL_EN,
+                images=[(0, ORDER_IMAGES[name])], sets=[descriptors], num_slots=num_slots,
+                one_missed=True)
+
+
 CASES = {
     "passthrough": case_passthrough,
     "a8": case_a8,
@@ -328,6 +452,10 @@
     "workload": case_workload,
     "slot_recovery": case_slot_recovery,
 }
+for order_slots in ORDER_SLOTS:
+    for order_name in ORDER_NAMES:
+        CASES["slot_order/%d_slots/%s" % (order_slots, order_name)] = (
+            lambda name=order_name, num_slots=order_slots: case_slot_order(name, num_slots))
 
 
 # FILES
@@ -378,13 +506,14 @@
     width = spec["width"]
     height = spec["height"]
     frame_word = width | (height << 16)
-    compositor = Compositor()
+    num_slots = spec.get("num_slots", NUM_SLOTS)
+    compositor = Compositor(num_slots)
     for base, image in spec["images"]:
         compositor.memory[base:base + len(image)] = image
     images = memory_writes(compositor.memory, spec["sets"], width, height)
 
     # Replay the register writes through the model, as the bench will send them
-    model = Compositor()
+    model = Compositor(num_slots)
     for address, data in images:
         model.write(address, data)
     frame_in = input_frame(width, height)
@@ -421,6 +550,14 @@
                          missed)[0][0] for missed in range(1 << NUM_SLOTS)]
         write_pixels(os.path.join(folder, "missed0.hex"),
                      [[line[x] for line in lines] for x in range(width)])
+    # For each pixel, its value with slot k alone transparent, k = 0 to 7, NO_PIXEL beyond
+    # NUM_SLOTS
+    if spec.get("one_missed"):
+        frames = [compose(width, height, model.active, model.memory, frame_in, num_slots,
+                          1 << slot)[0] if slot < num_slots else None for slot in range(8)]
+        write_pixels(os.path.join(folder, "one_missed.hex"),
+                     [[0x40000 if frame is None else frame[y][x] for frame in frames]
+                      for y in range(height) for x in range(width)])
 
     fields = [
         (width, "width"),
@@ -452,7 +589,9 @@
 
 
 def main():
-    names = sys.argv[1:] or list(CASES)
+    # A name stands for itself and for the cases in its folder
+    names = [case for name in sys.argv[1:] for case in CASES
+             if case == name or case.startswith(name + "/")] if sys.argv[1:] else list(CASES)
     for name in names:
         build_case(name, CASES[name]())
 
