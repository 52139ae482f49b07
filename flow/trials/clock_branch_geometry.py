"""Clock tree nets with a long hop: a diagnostic, not a flow stage.

Reads a routed database (BRANCH_DB) and lists every net driven by a clock
tree buffer (instance name clkbuf_*) of which a load lies more than
BRANCH_MIN_UM (default 400) um from the driver, Manhattan distance between
cell centres, with the driver's and each load's location. Run with
    BRANCH_DB=build/flow/results/ihp-sg13g2/crombec/run16_eco_ant/6_final.odb \
        openroad -no_init -python flow/trials/clock_branch_geometry.py
Exits non-zero when the database has no clock tree buffer.
"""
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["BRANCH_DB"])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
limit = float(os.environ.get("BRANCH_MIN_UM", "400"))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)


drivers = 0
rows = []
for inst in block.getInsts():
    if not inst.getName().startswith("clkbuf_"):
        continue
    drivers += 1
    outputs = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
    if not outputs:
        continue
    net = outputs[0].getNet()
    x, y = centre(inst)
    loads = []
    for term in net.getITerms():
        if term.isOutputSignal():
            continue
        lx, ly = centre(term.getInst())
        loads.append((abs(lx - x) + abs(ly - y), term.getInst().getName(), term.getMTerm().getName(), lx, ly))
    far = max(loads) if loads else None
    if far and far[0] > limit:
        rows.append((far[0], inst.getName(), x, y, net.getName(), sorted(loads, reverse=True)))

if drivers == 0:
    sys.exit("clock branch geometry: no clkbuf_* instance in the database")
print(f"clock tree nets with a load over {limit:.0f} um from the driver: {len(rows)} of {drivers} tree buffers")
for far, name, x, y, net, loads in sorted(rows, reverse=True):
    print(f"{far:6.0f} um  {name} at ({x:.0f}, {y:.0f}) drives {net}, {len(loads)} loads")
    for distance, inst, pin, lx, ly in loads:
        print(f"          {distance:6.0f} um  {inst}/{pin} at ({lx:.0f}, {ly:.0f})")
