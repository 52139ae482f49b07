#!/usr/bin/env python3
# Builds the rows of tests/cases/pad_rows.txt from the kit's I/O cells, for
# make check-pad-pairs: one GDS a row, cells side by side at their LEF
# widths. The kit's cells are read where the kit lies and only the rows
# built from them are written, under the output folder.
#
# Usage: pad_rows.py CASES OUT_DIR   (prints "NAME EXPECT GDS" a row)

import os
import re
import sys

import klayout.db as kdb

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_io")


def lef_widths(path):
    widths = {}
    macro = None
    for line in open(path):
        m = re.match(r"\s*MACRO\s+(\S+)", line)
        if m:
            macro = m.group(1)
        m = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if m and macro:
            widths[macro] = float(m.group(1))
    return widths


def main():
    cases, out_dir = sys.argv[1], sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)
    widths = lef_widths(os.path.join(KIT, "lef/sg13g2_io.lef"))
    source = kdb.Layout()
    source.read(os.path.join(KIT, "gds/sg13g2_io.gds"))
    rows = 0
    for line in open(cases):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, expect, *cells = line.split()
        layout = kdb.Layout()
        layout.dbu = source.dbu
        top = layout.create_cell(f"pad_row_{name}")
        x = 0.0
        for cell in cells:
            if cell not in widths or source.cell(cell) is None:
                sys.exit(f"pad rows: {cell} is not a cell of the kit's I/O library")
            target = layout.cell(cell)
            if target is None:
                target = layout.create_cell(cell)
                target.copy_tree(source.cell(cell))
            top.insert(kdb.DCellInstArray(target.cell_index(), kdb.DTrans(x, 0.0)))
            x += widths[cell]
        path = os.path.join(out_dir, f"{name}.gds")
        layout.write(path)
        print(name, expect, path)
        rows += 1
    if rows == 0:
        sys.exit(f"pad rows: no row in {cases}")


if __name__ == "__main__":
    main()
