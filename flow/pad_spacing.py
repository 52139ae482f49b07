# Pad spacing ECO on a routed database (make pad-space).
#
# The kit's sg13g2_IOPadIOVdd breaks the kit's rules where it abuts another
# pad: Cnt.b (contact space) along one edge and TopVia2 space (TV2.b) along
# the other against sg13g2_IOPadVdd (make check-pad-pairs shows both on rows
# of the kit's cells). The pad ring of flow/pad_ring.tcl sets the video pads
# side by side, so an IOVdd pad stands against another pad on the west and
# east edges. This step opens a gap of one sg13g2_Filler200 (1 um) on each
# side of every sg13g2_IOPadIOVdd that abuts a pad, by moving I/O supply
# pads (IOVdd and IOVss) outward with their bond pads, away from the signal
# and core supply pads, which stay where they are. The I/O fillers that the
# moved pads now cover are removed and every empty gap in the ring is filled
# again, largest filler first. Nothing else in the database changes: the
# signal pads, the core's supply pads, the core ring's straps, the cells and
# the routing stay as they were.
#
# PAD_IN: routed database to read; PAD_OUT: database to write.

import os
import sys

import odb

SEPARATE = {"sg13g2_IOPadIOVdd"}
MOVABLE = {"sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}
FILLERS = [  # width in um, largest first
    (50, "sg13g2_Filler10000"),
    (20, "sg13g2_Filler4000"),
    (10, "sg13g2_Filler2000"),
    (5, "sg13g2_Filler1000"),
    (2, "sg13g2_Filler400"),
    (1, "sg13g2_Filler200"),
]
FILLER_MASTERS = {name for _, name in FILLERS}
PIN_NETS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}


def fail(message):
    print(f"pad spacing: FAIL {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PAD_IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
gap = dbu  # one sg13g2_Filler200


def kind(inst):
    name = inst.getMaster().getName()
    if name.startswith("sg13g2_IOPad"):
        return "pad"
    if name in FILLER_MASTERS:
        return "filler"
    if name.startswith("sg13g2_Corner"):
        return "corner"
    return None


def side(inst):
    box = inst.getBBox()
    if box.xMax() - box.xMin() == box.yMax() - box.yMin():
        return None  # a corner ends two rows
    vertical = box.xMax() - box.xMin() > box.yMax() - box.yMin()
    if vertical:
        return "west" if box.xMax() <= die.xMax() // 2 else "east"
    return "south" if box.yMax() <= die.yMax() // 2 else "north"


# Rows: cells along each edge, with their span on the row's axis.
rows = {"west": [], "east": [], "south": [], "north": []}
corners = []
for inst in block.getInsts():
    k = kind(inst)
    if k is None:
        continue
    if k == "corner":
        corners.append(inst)
        continue
    rows[side(inst)].append(inst)


def span(inst, edge):
    box = inst.getBBox()
    if edge in ("west", "east"):
        return box.yMin(), box.yMax()
    return box.xMin(), box.xMax()


def corner_spans(edge):
    spans = []
    for inst in corners:
        box = inst.getBBox()
        if edge == "west" and box.xMin() > die.xMax() // 2:
            continue
        if edge == "east" and box.xMax() < die.xMax() // 2:
            continue
        if edge == "south" and box.yMin() > die.yMax() // 2:
            continue
        if edge == "north" and box.yMax() < die.yMax() // 2:
            continue
        spans.append(span(inst, edge))
    if len(spans) != 2:
        fail(f"{edge} row has {len(spans)} corners, not 2")
    return sorted(spans)


moves = {}  # pad name -> shift along its row, in database units
for edge, cells in rows.items():
    pads = sorted((c for c in cells if kind(c) == "pad"), key=lambda c: span(c, edge)[0])
    # runs of abutting pads
    runs = []
    for pad in pads:
        if runs and span(runs[-1][-1], edge)[1] == span(pad, edge)[0]:
            runs[-1].append(pad)
        else:
            runs.append([pad])
    for run in runs:
        shift = [0] * len(run)
        masters = [p.getMaster().getName() for p in run]
        for g in range(len(run) - 1):
            if masters[g] not in SEPARATE and masters[g + 1] not in SEPARATE:
                continue
            if all(m in MOVABLE for m in masters[: g + 1]):
                for j in range(g + 1):
                    shift[j] -= gap
            elif all(m in MOVABLE for m in masters[g + 1 :]):
                for j in range(g + 1, len(run)):
                    shift[j] += gap
            else:
                fail(f"{run[g].getName()} and {run[g + 1].getName()} ({edge}) "
                     "can be parted only by moving a signal or core supply pad")
        for pad, s in zip(run, shift):
            if s:
                moves[pad.getName()] = (edge, s)

# Room: a pushed pad may cover I/O fillers only, never a pad or a corner.
for edge, cells in rows.items():
    fixed = [span(c, edge) for c in cells if kind(c) == "pad" and c.getName() not in moves]
    fixed += corner_spans(edge)
    for c in cells:
        if c.getName() not in moves:
            continue
        lo, hi = span(c, edge)
        s = moves[c.getName()][1]
        new = (lo + s, hi + s)
        for f_lo, f_hi in fixed:
            if new[0] < f_hi and f_lo < new[1]:
                fail(f"{c.getName()} moved by {s / dbu:+.0f} um would overlap another pad or a corner")


def move(inst, edge, s):
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    if edge in ("west", "east"):
        inst.setLocation(x, y + s)
    else:
        inst.setLocation(x + s, y)
    inst.setPlacementStatus(status)


moved_bond = 0
for name, (edge, s) in sorted(moves.items()):
    pad = block.findInst(name)
    before = span(pad, edge)[0]  # the box is live: keep its coordinate
    move(pad, edge, s)
    delta = span(pad, edge)[0] - before
    if delta != s:
        fail(f"{name} moved by {delta} units, not {s}")
    bond = block.findInst(f"IO_BOND_{name}")
    if bond is None:
        fail(f"{name} has no bond pad IO_BOND_{name}")
    bond_box = bond.getBBox()
    bond_before = (bond_box.xMin(), bond_box.yMin(), bond_box.xMax(), bond_box.yMax())
    move(bond, edge, s)
    moved_bond += 1
    # The supply port's pin shape on the bond pad moves with it, or its
    # TopMetal2 would stand 1 or 2 um out of the bond pad (Pad.fR_TM2).
    dx, dy = (0, s) if edge in ("west", "east") else (s, 0)
    pins = 0
    for net_name in PIN_NETS.values():
        net = block.findNet(net_name)
        for bterm in net.getBTerms():
            for bpin in list(bterm.getBPins()):
                boxes = [(b.getTechLayer(), b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in bpin.getBoxes()]
                if not boxes or not all(bond_before[0] <= x1 and bond_before[1] <= y1 and
                                        x2 <= bond_before[2] and y2 <= bond_before[3]
                                        for _, x1, y1, x2, y2 in boxes):
                    continue
                status = bpin.getPlacementStatus()
                new_pin = odb.dbBPin_create(bterm)
                for layer, x1, y1, x2, y2 in boxes:
                    odb.dbBox_create(new_pin, layer, x1 + dx, y1 + dy, x2 + dx, y2 + dy)
                new_pin.setPlacementStatus(status)
                odb.dbBPin_destroy(bpin)
                pins += 1
    if pins != 1:
        fail(f"{name}'s bond pad carries {pins} supply port pins, not 1")
    print(f"pad spacing: moved {name} ({pad.getMaster().getName()}, {edge}) by {s / dbu:+.0f} um with its bond pad")

# Fillers under the moved pads go; every empty gap is filled again.
removed = 0
added = 0
for edge, cells in rows.items():
    pads = [c for c in cells if kind(c) == "pad"]
    moved_spans = [span(c, edge) for c in pads if c.getName() in moves]
    fillers = [c for c in cells if kind(c) == "filler"]
    if not fillers:
        fail(f"{edge} row has no I/O filler to take the orientation from")
    template = fillers[0]
    template_box = template.getBBox()
    template_x, template_y = template_box.xMin(), template_box.yMin()
    template_orient = template.getOrient()
    template_status = template.getPlacementStatus()
    # the existing fillers' pins are on the supply nets that new ones take
    for iterm in template.getITerms():
        net = iterm.getNet()
        expected = PIN_NETS.get(iterm.getMTerm().getName())
        if net is None or net.getName() != expected:
            fail(f"{template.getName()} pin {iterm.getMTerm().getName()} is on "
                 f"{net.getName() if net else 'no net'}, not {expected}")
        if not iterm.isSpecial():
            fail(f"{template.getName()} pin {iterm.getMTerm().getName()} is not special")
    keep = []
    for f in fillers:
        lo, hi = span(f, edge)
        if any(lo < m_hi and m_lo < hi for m_lo, m_hi in moved_spans):
            odb.dbInst_destroy(f)
            removed += 1
        else:
            keep.append(f)
    occupied = sorted([span(c, edge) for c in pads] +
                      [span(f, edge) for f in keep] + corner_spans(edge))
    for (a_lo, a_hi), (b_lo, b_hi) in zip(occupied, occupied[1:]):
        if b_lo < a_hi:
            fail(f"{edge} row: cells overlap at {b_lo / dbu:.3f} um")
        free = b_lo - a_hi
        if free == 0:
            continue
        if free % dbu:
            fail(f"{edge} row: gap of {free / dbu:.3f} um at {a_hi / dbu:.3f} um is no whole number of um")
        at = a_hi
        for width_um, master_name in FILLERS:
            width = width_um * dbu
            while free >= width:
                master = db.findMaster(master_name)
                inst = odb.dbInst_create(block, master, f"IO_FILL_PAD_ECO_{edge}_{at // dbu}")
                inst.setOrient(template_orient)
                if edge in ("west", "east"):
                    inst.setLocation(template_x, at)
                else:
                    inst.setLocation(at, template_y)
                inst.setPlacementStatus(template_status)
                for iterm in inst.getITerms():
                    net_name = PIN_NETS.get(iterm.getMTerm().getName())
                    if net_name is None:
                        fail(f"{master_name} pin {iterm.getMTerm().getName()} has no supply net")
                    net = block.findNet(net_name)
                    if net is None:
                        fail(f"no net {net_name}")
                    iterm.connect(net)
                    # supply pins of the pad ring are special, as the
                    # fillers' that the pad ring placed: the DEF then lists
                    # the new pins with the special nets only
                    iterm.setSpecial()
                added += 1
                at += width
                free -= width

print(f"pad spacing: {len(moves)} pads and {moved_bond} bond pads moved, "
      f"{removed} I/O fillers removed, {added} added")
odb.write_db(db, os.environ["PAD_OUT"])
