#!/usr/bin/env python3
# Pad ring DRC: the kit's two KLayout decks on the pad ring cut out of a GDS.
#
# Sign-off's drc takes the kit's pads as black boxes: it checks spacing and
# shorts to their metal, but reads no cut layer inside a pad, so a contact
# or TopVia2 of one pad too close to its neighbour's passes it. This check
# cuts the ring out of the GDS and runs the kit's ihp-sg13g2.drc (main
# tables) and run_drc.py (every table and the extra rules of
# sg13g2_maximal.drc) on it, in the decks' own deep mode: a marker between
# cells has chip coordinates, one inside a cell names the cell and has the
# cell's coordinates.
#
# The cut: every instance of the top cell and every shape of the top cell
# that touches an I/O cell (pad, I/O filler, corner or bond pad), copied
# whole and never clipped, so that no shape is cut at a window edge. Wires
# that leave the ring, such as the pads' nets and the core ring's straps,
# come whole; what they reach in the core does not.
#
# Density rules are not run (--no_density): a ring has no meaning for them,
# and sign-off's drc judges density on the whole chip. Every other marker
# fails the check, except markers of the kit's recommended bond pad rules
# inside a bond pad cell or centred on a bond pad or an I/O cell: Pad.kR (TopVia2 under the pad opening, broken
# by bondpad_70x70 alone), Pad.fR_* (7 um of exit metal) and Pad.d1R (11.2 um
# from the opening to Activ), which the bond pad breaks against the I/O
# cell it abuts. Their counts are printed on every run; sign-off notes
# Pad.fR the same way and does not count it.
#
# Usage: pad_drc.py GDS --out DIR [--top NAME] [--jobs N] [--expect-fail RULE,...]
# With --expect-fail the check passes only if each named rule has markers
# (a bad input); without it, only if no counted marker is found.

import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as krdb

DRC_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.tech/klayout/tech/drc")
IO_CELL = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+)$")
BOND_CELL = re.compile(r"^bondpad_\w+$")
RECOMMENDED_BOND = re.compile(r"^Pad\.(kR|d1R|fR(_\w+)?)$")


def fail(message):
    print(f"pad drc: FAIL {message}")
    sys.exit(1)


def cut_ring(gds, top_name, out_gds):
    layout = kdb.Layout()
    layout.read(gds)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{gds} has no cell {top_name}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            fail(f"{gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    io_boxes = []
    kit_boxes = []
    for inst in top.each_inst():
        name = inst.cell.name
        if IO_CELL.match(name):
            io_boxes.append(inst.bbox())
            kit_boxes.append(inst.dbbox())
    if not io_boxes:
        fail(f"{gds}: no I/O cell in {top.name}")
    kept = {}
    for box in io_boxes:
        for inst in top.each_touching_inst(box):
            kept[(inst.cell_index, str(inst.cplx_trans), str(inst.cell_inst))] = inst.cell_inst
    shapes = {}
    for layer in layout.layer_indexes():
        region = kdb.Shapes()
        seen = set()
        for box in io_boxes:
            for shape in top.shapes(layer).each_touching(box):
                key = str(shape)
                if key in seen:
                    continue
                seen.add(key)
                region.insert(shape)
        shapes[layer] = region
    top.clear_insts()
    for layer in layout.layer_indexes():
        top.shapes(layer).clear()
        top.shapes(layer).insert(shapes[layer])
    for cell_inst in kept.values():
        top.insert(cell_inst)
    for other in list(layout.top_cells()):
        if other.cell_index() != top.cell_index():
            other.prune_cell()
    layout.cleanup()
    layout.write(out_gds)
    frame = kdb.DBox()
    for box in io_boxes:
        frame += box.to_dtype(layout.dbu)
    print(f"pad drc: cut {len(kept)} instances and {sum(s.size() for s in shapes.values())} "
          f"shapes of {top.name} touching {len(io_boxes)} I/O cells, within {frame}")
    return top.name, kit_boxes


def run(command, log, done_pattern):
    with open(log, "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT)
    text = open(log, errors="replace").read()
    if not re.search(done_pattern, text):
        fail(f"{' '.join(command[:3])} did not finish (exit {status}); see {log}")
    error = re.search(r"^ERROR: .*$", text, re.M)
    if error:
        fail(f"{' '.join(command[:3])}: {error.group(0)[:200]}; see {log}")
    return status, text


def markers(report):
    db = krdb.ReportDatabase("")
    db.load(report)
    found = {}
    for category in db.each_category():
        if category.num_items() == 0:
            continue
        boxes = []
        for item in db.each_item_per_category(category.rdb_id()):
            cell = db.cell_by_id(item.cell_id())
            cell_name = cell.name() if cell is not None else ""
            box = kdb.DBox()
            for value in item.each_value():
                geometry = value.box() if value.is_box() else None
                if geometry is None:
                    text = str(value)
                    for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", text):
                        box += kdb.DPoint(float(x), float(y))
                else:
                    box += geometry
            boxes.append((cell_name, box))
        found[category.name()] = found.get(category.name(), []) + boxes
    return found


def in_kit_cell(cell_name, box, kit_boxes, top):
    """A marker inside a bond pad cell, or whose centre lies on a bond pad or
    an I/O cell, is the kit's cells' own; one between cells is not."""
    if BOND_CELL.match(cell_name):
        return True
    if cell_name != top:
        return False
    centre = box.center()
    return any(kit.contains(centre) for kit in kit_boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect-fail")
    args = parser.parse_args()
    # the decks take a report's path from the input's folder: keep all absolute
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)

    for deck in ("ihp-sg13g2.drc", "run_drc.py", "rule_decks/sg13g2_maximal.drc"):
        if not os.path.isfile(os.path.join(DRC_DIR, deck)):
            fail(f"the kit's {deck} is missing in {DRC_DIR}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    cut = os.path.join(args.out, "pad_ring.gds")
    top, kit_boxes = cut_ring(args.gds, args.top, cut)

    python = os.environ.get("PYTHON_EXE", sys.executable)
    main_report = os.path.join(args.out, "main.lyrdb")
    run(["klayout", "-b", "-r", os.path.join(DRC_DIR, "ihp-sg13g2.drc"),
         "-rd", f"input={cut}", "-rd", f"topcell={top}", "-rd", f"report={main_report}",
         "-rd", f"log={os.path.join(args.out, 'main_deck.log')}", "-rd", "run_mode=deep",
         "-rd", f"threads={args.jobs}"],
        os.path.join(args.out, "main.log"), r"DRC run for tables 'main' completed")
    max_dir = os.path.join(args.out, "maximal")
    run([python, os.path.join(DRC_DIR, "run_drc.py"), f"--path={cut}", f"--topcell={top}",
         f"--run_dir={max_dir}", f"--mp={args.jobs}", "--no_density", "--run_mode=deep"],
        os.path.join(args.out, "maximal.log"), r"Total DRC Run time")

    full = sorted(os.path.join(max_dir, name) for name in os.listdir(max_dir)
                  if name.endswith("_full.lyrdb"))
    if len(full) != 1:
        fail(f"run_drc.py wrote {len(full)} merged reports (*_full.lyrdb) in {max_dir}, not one")
    if not os.path.isfile(main_report):
        fail(f"ihp-sg13g2.drc wrote no report {main_report}")
    # run_drc.py runs the main tables too, so a rule is counted per deck
    counted = {}
    noted = {}
    for deck, report in (("main", main_report), ("maximal", full[0])):
        for rule, boxes in markers(report).items():
            for cell_name, box in boxes:
                if RECOMMENDED_BOND.match(rule) and in_kit_cell(cell_name, box, kit_boxes, top):
                    noted.setdefault(rule, {}).setdefault(deck, []).append((cell_name, box))
                else:
                    counted.setdefault(rule, {}).setdefault(deck, []).append((cell_name, box))

    def per_deck(decks):
        return ", ".join(f"{deck} {len(boxes)}" for deck, boxes in sorted(decks.items()))

    for rule in sorted(noted):
        print(f"pad drc: noted {rule}: {per_deck(noted[rule])} markers at bond pads "
              "(recommended rule, inside the kit's cells, not counted)")
    for rule in sorted(counted):
        cell_name, first = next(iter(counted[rule].values()))[0]
        where = "" if cell_name == top else f" in cell {cell_name}"
        print(f"pad drc: marker {rule}: {per_deck(counted[rule])}, first at "
              f"({first.center().x:.3f}, {first.center().y:.3f}) um{where}")
    if args.expect_fail:
        wanted = [r for r in args.expect_fail.split(",") if r]
        missing = [r for r in wanted if r not in counted]
        if missing:
            fail(f"bad input {args.gds} shows no {', '.join(missing)}")
        print(f"pad drc: PASS bad input {os.path.basename(args.gds)} fails with {', '.join(wanted)}")
        return
    if counted:
        fail(f"markers of {len(counted)} rules in the pad ring of {args.gds}")
    print(f"pad drc: PASS no marker in the pad ring of {args.gds} "
          f"(ihp-sg13g2.drc and run_drc.py with the extra rules, density left to sign-off)")


if __name__ == "__main__":
    main()
