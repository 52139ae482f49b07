# Core ring spacing ECO on a routed database (make pad-space, after the pad
# spacing step).
#
# flow/pdn.tcl draws the core ring as two rings of 10 um with 2 um between
# them, TopMetal2 on the south and north sides and TopMetal1 on the west and
# east sides. The kit's rule TM2.bR asks for 5.0 um beside a TopMetal2 line
# wider than 5.0 um where the two run side by side for more than 50.0 um,
# so the two TopMetal2 sides break it along their whole length (one marker
# on each of the south and north sides). TopMetal1 has no such rule.
#
# This step pulls back the facing edges of every pair of TopMetal2 ring
# segments of different nets that run side by side for more than 50 um
# closer than 5.0 um, each by half of what is missing (1.5 um here): each
# segment keeps its outer edge and the ring its outline, the segments are
# 8.5 um wide and 5.0 um apart. Each TopVia2 array on a changed segment
# (ring corners and the ends of the TopMetal1 stripes) is drawn again with
# as many rows as fit in what remains of the crossing, at the kit's least
# TopMetal2 enclosure of TopVia2 or more, centred on it, and each pin box
# of the supply port that pdngen gave the segment (-pins) takes the
# segment's new shape, since the GDS draws pin boxes as metal. Nothing else in the
# database changes: the TopMetal1 sides of the ring, the stripes, the pad
# straps, the cells and the routing stay as they were.
#
# RING_IN: routed database to read; RING_OUT: database to write.

import os
import sys

import odb

LAYER = "TopMetal2"
CUT_LAYER = "TopVia2"
WIDE = 5.0  # um; TM2.bR: a line wider than this ...
RUN = 50.0  # um; ... beside another line for more than this ...
SPACE = 5.0  # um; ... needs this space
ENCLOSURE = 0.5  # um; the kit's least TopMetal1 and TopMetal2 enclosure of TopVia2
NETS = ("VDD", "VSS")


def fail(message):
    print(f"ring spacing: FAIL {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["RING_IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def dbu_of(value):
    return int(round(value * dbu))


def box_of(sbox):
    return [sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()]


def ring_segments():
    segments = []
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia() or sbox.getWireShapeType() != "RING":
                    continue
                if sbox.getTechLayer().getName() != LAYER:
                    continue
                segments.append((net, swire, sbox))
    return segments


def facing(a, b):
    """Pull-backs that part box a from box b, or None if they need none.

    Returns (axis, gap, run) with axis 1 for segments side by side in y
    (horizontal segments) and 0 in x; gap is the space between them and run
    the length over which they face each other, both in database units.
    """
    for axis in (1, 0):
        other = 1 - axis
        run = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
        if run <= 0:
            continue
        if a[axis + 2] <= b[axis]:
            gap = b[axis] - a[axis + 2]
        elif b[axis + 2] <= a[axis]:
            gap = a[axis] - b[axis + 2]
        else:
            continue
        return axis, gap, run
    return None


segments = ring_segments()
if len(segments) < 4:
    fail(f"found {len(segments)} {LAYER} ring segments of {', '.join(NETS)}, expected at least 4")

# New boxes of the segments to change, keyed by the sbox's position in the list.
new_boxes = {index: box_of(sbox) for index, (_, _, sbox) in enumerate(segments)}
pairs = 0
for i, (net_a, _, sbox_a) in enumerate(segments):
    for j in range(i + 1, len(segments)):
        net_b, _, sbox_b = segments[j]
        if net_a == net_b:
            continue
        a, b = box_of(sbox_a), box_of(sbox_b)
        found = facing(a, b)
        if found is None:
            continue
        axis, gap, run = found
        widths = [min(box[2] - box[0], box[3] - box[1]) for box in (a, b)]
        if max(widths) <= dbu_of(WIDE) or run <= dbu_of(RUN) or gap >= dbu_of(SPACE):
            continue
        missing = dbu_of(SPACE) - gap
        first = missing // 2
        second = missing - first
        # The lower segment's upper edge comes down, the upper one's lower edge goes up.
        low, high = (i, j) if a[axis + 2] <= b[axis] else (j, i)
        new_boxes[low][axis + 2] -= first
        new_boxes[high][axis] += second
        pairs += 1
        print(f"ring spacing: {segments[low][0].getName()} and {segments[high][0].getName()} "
              f"{LAYER} ring segments {um(gap):.2f} um apart over {um(run):.2f} um: "
              f"pulled back by {um(first):.3f} and {um(second):.3f} um")
        for index in (low, high):
            box = new_boxes[index]
            if min(box[2] - box[0], box[3] - box[1]) < dbu_of(2 * ENCLOSURE + 1.0):
                fail(f"segment {box_of(segments[index][2])} would be too narrow")

if pairs == 0:
    fail(f"no {LAYER} ring segments closer than {SPACE} um: nothing to do")

changed = [index for index in new_boxes if new_boxes[index] != box_of(segments[index][2])]


def via_rows(span, cut, spacing):
    """Cuts in a row or column that fit in span with the least enclosure."""
    count = 0
    while (count + 1) * cut + count * spacing + 2 * dbu_of(ENCLOSURE) <= span:
        count += 1
    return count


def via_name(params, width, height):
    return (f"via6_7_{width}_{height}_{params.getNumCutRows()}_{params.getNumCutCols()}"
            f"_{params.getXCutSize() + params.getXCutSpacing()}"
            f"_{params.getYCutSize() + params.getYCutSpacing()}_ring")


vias_redrawn = 0
pin_boxes_moved = 0
for index in changed:
    net, swire, sbox = segments[index]
    old = box_of(sbox)
    new = new_boxes[index]
    # The TopVia2 arrays of this net within the old segment that the new one
    # no longer covers.
    for via in list(swire.getWires()):
        if not via.isVia():
            continue
        block_via = via.getBlockVia()
        if block_via is None or not block_via.hasParams():
            continue
        params = block_via.getViaParams()
        if params.getCutLayer().getName() != CUT_LAYER:
            continue
        box = box_of(via)
        if box[0] < old[0] or box[1] < old[1] or box[2] > old[2] or box[3] > old[3]:
            continue
        if box[0] >= new[0] and box[1] >= new[1] and box[2] <= new[2] and box[3] <= new[3]:
            continue
        region = [max(box[0], new[0]), max(box[1], new[1]), min(box[2], new[2]), min(box[3], new[3])]
        width = region[2] - region[0]
        height = region[3] - region[1]
        cols = via_rows(width, params.getXCutSize(), params.getXCutSpacing())
        rows = via_rows(height, params.getYCutSize(), params.getYCutSpacing())
        if rows < 1 or cols < 1:
            fail(f"no TopVia2 fits in {[um(v) for v in region]}")
        cut_width = cols * params.getXCutSize() + (cols - 1) * params.getXCutSpacing()
        cut_height = rows * params.getYCutSize() + (rows - 1) * params.getYCutSpacing()
        new_params = odb.dbViaParams()
        new_params.setBottomLayer(params.getBottomLayer())
        new_params.setCutLayer(params.getCutLayer())
        new_params.setTopLayer(params.getTopLayer())
        new_params.setXCutSize(params.getXCutSize())
        new_params.setYCutSize(params.getYCutSize())
        new_params.setXCutSpacing(params.getXCutSpacing())
        new_params.setYCutSpacing(params.getYCutSpacing())
        new_params.setNumCutRows(rows)
        new_params.setNumCutCols(cols)
        # The top layer (TopMetal2, the ring) is drawn to the region; the
        # bottom layer (TopMetal1) keeps the old array's enclosure where the
        # region still allows it.
        x_top = (width - cut_width) // 2
        y_top = (height - cut_height) // 2
        new_params.setXTopEnclosure(x_top)
        new_params.setYTopEnclosure(y_top)
        new_params.setXBottomEnclosure(min(params.getXBottomEnclosure(), x_top))
        new_params.setYBottomEnclosure(min(params.getYBottomEnclosure(), y_top))
        name = via_name(new_params, width, height)
        new_via = block.findVia(name)
        if new_via is None:
            new_via = odb.dbVia.create(block, name)
            new_via.setViaParams(new_params)
        centre_x = (region[0] + region[2]) // 2
        centre_y = (region[1] + region[3]) // 2
        wire_type = via.getWireShapeType()
        odb.dbSBox_destroy(via)
        placed = odb.dbSBox.create(swire, new_via, centre_x, centre_y, wire_type)
        got = box_of(placed)
        if got[0] < region[0] or got[1] < region[1] or got[2] > region[2] or got[3] > region[3]:
            fail(f"redrawn TopVia2 array {[um(v) for v in got]} leaves {[um(v) for v in region]}")
        vias_redrawn += 1
        print(f"ring spacing: {net.getName()} TopVia2 array at ({um(centre_x):.2f}, {um(centre_y):.2f}) "
              f"{params.getNumCutRows()}x{params.getNumCutCols()} -> {rows}x{cols} cuts")
    # The supply port's pin boxes that pdngen gave the ring (-pins) follow it.
    bterm = block.findBTerm(net.getName())
    pins_moved = 0
    for bpin in (bterm.getBPins() if bterm is not None else []):
        for pin_box in list(bpin.getBoxes()):
            if pin_box.getTechLayer() is None or pin_box.getTechLayer().getName() != LAYER:
                continue
            if [pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax()] != old:
                continue
            pin_layer = pin_box.getTechLayer()
            odb.dbBox_destroy(pin_box)
            odb.dbBox.create(bpin, pin_layer, new[0], new[1], new[2], new[3])
            pins_moved += 1
    pin_boxes_moved += pins_moved
    wire_type = sbox.getWireShapeType()
    direction = sbox.getDirection()
    layer = sbox.getTechLayer()
    odb.dbSBox_destroy(sbox)
    odb.dbSBox.create(swire, layer, new[0], new[1], new[2], new[3], wire_type, direction)
    print(f"ring spacing: {net.getName()} {LAYER} ring segment {[um(v) for v in old]} -> {[um(v) for v in new]}")

# What the rule asks of the ring after the change, on the database's own boxes.
after = ring_segments()
for i, (net_a, _, sbox_a) in enumerate(after):
    for net_b, _, sbox_b in after[i + 1:]:
        if net_a == net_b:
            continue
        found = facing(box_of(sbox_a), box_of(sbox_b))
        if found is None:
            continue
        axis, gap, run = found
        if run > dbu_of(RUN) and gap < dbu_of(SPACE):
            fail(f"{net_a.getName()} and {net_b.getName()} ring segments still {um(gap):.2f} um apart")

# No pin box of a supply port may stay closer than SPACE to the other net's ring.
for name in NETS:
    bterm = block.findBTerm(name)
    for bpin in (bterm.getBPins() if bterm is not None else []):
        for pin_box in bpin.getBoxes():
            if pin_box.getTechLayer() is None or pin_box.getTechLayer().getName() != LAYER:
                continue
            for net_a, _, sbox_a in after:
                if net_a.getName() == name:
                    continue
                found = facing([pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax()], box_of(sbox_a))
                if found and found[2] > dbu_of(RUN) and found[1] < dbu_of(SPACE):
                    fail(f"{name} pin box {[um(v) for v in (pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax())]} "
                         f"still {um(found[1]):.2f} um from the {net_a.getName()} ring")

print(f"ring spacing: {len(changed)} {LAYER} ring segments narrowed in {pairs} pairs, "
      f"{vias_redrawn} TopVia2 arrays redrawn, {pin_boxes_moved} supply pin boxes on them redrawn")
odb.write_db(db, os.environ["RING_OUT"])
