#!/usr/bin/env python3
# Top metal DRC: the kit's run_drc.py, tables topmetal1, topvia2 and
# topmetal2, on a GDS of the chip, with the kit's recommended rules (its
# default), and the kit's recommended rule TM2.bR measured here.
#
# TM2.bR: the space beside a TopMetal2 line wider than 5.0 um, where the two
# run side by side for more than 50.0 um, is at least 5.0 um. Sign-off's drc
# does not report it, and neither does the kit's deck: it checks TopMetal2
# against its own wide part with a two-layer separation, which finds nothing
# between two lines of 300 x 10 um 2 um apart (make check-ring shows both).
# The core ring of flow/pdn.tcl breaks TM2.bR on its south and north sides,
# which the ring spacing ECO (flow/ring_spacing.py) repairs. This check
# measures it on the whole TopMetal2 layer, flattened: the wide part is what
# an opening by 2.5 um keeps (lines wider than 5.0 um), and a marker is
# each pair of facing edges less than 5.0 um apart over more than 50.0 um
# of which one edge lies on the wide part. The kit's three tables of the
# layers that the core ring and the ECO draw on run on the whole GDS in the
# deck's deep mode. Every marker fails the check, inside cells too.
#
# Usage: top_metal_drc.py GDS --out DIR [--top NAME] [--jobs N] [--expect-fail RULE,...]
#        top_metal_drc.py --boxes SHAPES.txt --out DIR ...
# --boxes draws the shapes written by flow/ring_shapes.py into a GDS of its
# own first (make check-ring). With --expect-fail the check passes only if
# each named rule has markers (a bad input); without it, only if there is
# no marker at all.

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
TABLES = ("topmetal1", "topvia2", "topmetal2")
WIDE = 5.0  # um; TM2.bR: beside a line wider than this ...
RUN = 50.0  # um; ... over a run of more than this ...
SPACE = 5.0  # um; ... the space is at least this
GDS_LAYERS = {"TopMetal1": (126, 0), "TopVia2": (133, 0), "TopMetal2": (134, 0)}


def fail(message):
    print(f"top metal drc: FAIL {message}")
    sys.exit(1)


def draw_boxes(text, out_gds):
    lines = open(text).read().split("\n")
    if not lines or not lines[0].startswith("dbu "):
        fail(f"{text} does not start with a 'dbu N' line")
    dbu = int(lines[0].split()[1])
    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("ring_shapes")
    count = 0
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or fields[0] not in GDS_LAYERS:
            fail(f"{text} line {number} is not 'LAYER X0 Y0 X1 Y1': {line[:80]}")
        layer = layout.layer(*GDS_LAYERS[fields[0]])
        top.shapes(layer).insert(kdb.Box(*[int(value) for value in fields[1:]]))
        count += 1
    if count == 0:
        fail(f"{text} holds no shape")
    layout.write(out_gds)
    print(f"top metal drc: drew {count} shapes of {text} into {out_gds}")
    return top.name


def markers(report):
    db = krdb.ReportDatabase("")
    db.load(report)
    found = {}
    for category in db.each_category():
        if category.num_items() == 0:
            continue
        for item in db.each_item_per_category(category.rdb_id()):
            cell = db.cell_by_id(item.cell_id())
            box = kdb.DBox()
            for value in item.each_value():
                for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", str(value)):
                    box += kdb.DPoint(float(x), float(y))
            found.setdefault(category.name(), []).append((cell.name() if cell else "", box))
    return found


def tm2_br(gds, top_name):
    """TM2.bR markers of the flattened TopMetal2 layer, as boxes in um."""
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    dbu = layout.dbu
    region = kdb.Region(top.begin_shapes_rec(layout.layer(*GDS_LAYERS["TopMetal2"])))
    region.merge()
    if region.is_empty():
        fail(f"{gds} has no TopMetal2 shape")
    half = int(round(WIDE / 2 / dbu))
    wide = region.sized(-half).sized(half)
    wide_edges = wide.edges()
    pairs = region.space_check(int(round(SPACE / dbu)), False, kdb.Metrics.Euclidian, None,
                               int(round(RUN / dbu)) + 1, None)
    found = []
    for pair in pairs.each():
        if (not (kdb.Edges([pair.first]) & wide_edges).is_empty()
                or not (kdb.Edges([pair.second]) & wide_edges).is_empty()):
            found.append((top.name, pair.bbox().to_dtype(dbu)))
    print(f"top metal drc: TM2.bR measured on {region.count()} TopMetal2 polygons, "
          f"{wide.count()} of them wide, {pairs.count()} pairs closer than {SPACE} um over {RUN} um")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--boxes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--expect-fail")
    args = parser.parse_args()
    if bool(args.gds) == bool(args.boxes):
        fail("give a GDS or --boxes, not both or neither")
    args.out = os.path.abspath(args.out)
    if not os.path.isfile(os.path.join(DRC_DIR, "run_drc.py")):
        fail(f"the kit's run_drc.py is missing in {DRC_DIR}")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    if args.boxes:
        if not os.path.isfile(args.boxes):
            fail(f"no shapes file {args.boxes}")
        gds = os.path.join(args.out, "ring_shapes.gds")
        top = draw_boxes(args.boxes, gds)
        source = args.boxes
    else:
        gds = os.path.abspath(args.gds)
        if not os.path.isfile(gds):
            fail(f"no GDS {gds}")
        top = args.top
        source = args.gds

    python = os.environ.get("PYTHON_EXE", sys.executable)
    run_dir = os.path.join(args.out, "run")
    command = [python, os.path.join(DRC_DIR, "run_drc.py"), f"--path={gds}", f"--run_dir={run_dir}",
               f"--mp={args.jobs}", "--no_density", "--run_mode=deep"]
    command += [f"--table={table}" for table in TABLES]
    if top:
        command.append(f"--topcell={top}")
    log = os.path.join(args.out, "run_drc.log")
    with open(log, "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT)
    text = open(log, errors="replace").read()
    if "Total DRC Run time" not in text:
        fail(f"run_drc.py did not finish (exit {status}); see {log}")
    # run_drc.py prints its verdict on found markers at the ERROR level;
    # the markers are counted from its report below. Any other error fails.
    verdict = re.compile(r"\| ERROR +\| (=+|.*Violations were detected.*|Violated rules are : .*)$")
    for line in text.splitlines():
        if re.search(r"ERROR|Error|exception", line) and not verdict.search(line):
            fail(f"run_drc.py: {line[:200]}; see {log}")
    names = os.listdir(run_dir)
    for table in TABLES:
        if not any(name.endswith(f"_{table}.log") for name in names):
            fail(f"run_drc.py wrote no log of table {table} in {run_dir}")
    full = sorted(os.path.join(run_dir, name) for name in names if name.endswith("_full.lyrdb"))
    if len(full) != 1:
        fail(f"run_drc.py wrote {len(full)} merged reports (*_full.lyrdb) in {run_dir}, not one")

    found = markers(full[0])
    for rule in found:
        print(f"top metal drc: the kit's run_drc.py reports {rule}")
    if "TM2.bR" not in found:
        print("top metal drc: the kit's run_drc.py reports no TM2.bR")
    own = tm2_br(gds, top)
    if own:
        found.setdefault("TM2.bR", []).extend(own)
    for rule in sorted(found):
        for cell_name, box in found[rule][:4]:
            where = f" in cell {cell_name}" if cell_name and cell_name != top else ""
            print(f"top metal drc: marker {rule} at ({box.center().x:.2f}, {box.center().y:.2f}) um{where}")
        print(f"top metal drc: {rule}: {len(found[rule])} markers")
    if args.expect_fail:
        wanted = [rule for rule in args.expect_fail.split(",") if rule]
        missing = [rule for rule in wanted if rule not in found]
        if missing:
            fail(f"bad input {source} shows no {', '.join(missing)}")
        print(f"top metal drc: PASS bad input {os.path.basename(source)} fails with {', '.join(wanted)}")
        return
    if found:
        fail(f"markers of {len(found)} rules in {source}")
    print(f"top metal drc: PASS no marker in {source} (run_drc.py tables {', '.join(TABLES)}, "
          "recommended rules on, and TM2.bR measured)")


if __name__ == "__main__":
    main()
