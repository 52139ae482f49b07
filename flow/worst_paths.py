#!/usr/bin/env python3
"""Worst paths per mode, corner and check from a sign-off run's timing folder.

Usage: flow/worst_paths.py SIGNOFF_OUT [COUNT] > runs/excerpts/runN_worst_paths.txt

Reads SIGNOFF_OUT/timing/MODE/CORNER/sta.tsv, whose 'slack' rows are
slack, max|min, check, ?, value, endpoint, startpoint. Setup and recovery
are the max checks, hold and removal the min checks. A missing or empty
table is an error, never an empty section.
"""
import glob
import os
import sys


def main():
    out = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    tables = sorted(glob.glob(os.path.join(out, "timing", "*", "*", "sta.tsv")))
    if not tables:
        sys.exit(f"worst_paths: no timing tables under {out}/timing")
    print(f"Worst {count} paths per mode, corner and check (sta.tsv of {os.path.basename(out.rstrip('/'))}, "
          "recovery and removal included, sorted by slack)")
    order = {"func": 0, "shift": 1, "capture": 2, "mbist": 3}
    corners = {"slow": 0, "typ": 1, "fast": 2}
    for table in sorted(tables, key=lambda t: (order.get(t.split(os.sep)[-3], 9),
                                               corners.get(t.split(os.sep)[-2].split("_")[0], 9), t)):
        mode, corner = table.split(os.sep)[-3:-1]
        rows = {"max": [], "min": []}
        with open(table) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 7 or fields[1] not in rows:
                    sys.exit(f"worst_paths: unparsed slack row in {table}: {line.strip()}")
                rows[fields[1]].append((float(fields[4]), fields[2], fields[6], fields[5]))
        for kind, name in (("max", "setup"), ("min", "hold")):
            if not rows[kind]:
                sys.exit(f"worst_paths: no {kind} slack rows in {table}")
            rows[kind].sort()
            violating = sum(1 for row in rows[kind] if row[0] < 0)
            print(f"== {mode} {corner} {name} ({violating} of {len(rows[kind])} endpoints negative)")
            for slack, check, start, end in rows[kind][:count]:
                print(f"  {slack:9.4f}  {check:9s} {start} -> {end}")


if __name__ == "__main__":
    main()
