# Writes the TopMetal1, TopVia2 and TopMetal2 shapes of the supply nets'
# special wires (core ring, stripes and pad straps) and of the supply ports'
# pin boxes (which the GDS draws as metal) of a database as text,
# one shape per line: layer name and box in database units, after a line
# "dbu N". flow/top_metal_drc.py --boxes draws them into a GDS, so that the
# kit's top metal rules can be run on the core ring of a placed database
# (make check-ring).
#
# SHAPES_DB: database to read; SHAPES_OUT: text file to write.

import os
import sys

import odb

LAYERS = ("TopMetal1", "TopVia2", "TopMetal2")
NETS = ("VDD", "VSS")

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SHAPES_DB"])
block = db.getChip().getBlock()
count = {layer: 0 for layer in LAYERS}
with open(os.environ["SHAPES_OUT"], "w") as out:
    out.write(f"dbu {block.getDbUnitsPerMicron()}\n")
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            print(f"ring shapes: FAIL no net {name}")
            sys.exit(1)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    x, y = sbox.getViaXY()
                    boxes = [(box.getTechLayer(), box.xMin() + x, box.yMin() + y,
                              box.xMax() + x, box.yMax() + y) for box in via.getBoxes()]
                else:
                    boxes = [(sbox.getTechLayer(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())]
                for layer, x0, y0, x1, y1 in boxes:
                    if layer is None or layer.getName() not in LAYERS:
                        continue
                    out.write(f"{layer.getName()} {x0} {y0} {x1} {y1}\n")
                    count[layer.getName()] += 1
    # The supply ports' pin boxes, which the GDS draws as metal too.
    for name in NETS:
        bterm = block.findBTerm(name)
        for bpin in (bterm.getBPins() if bterm is not None else []):
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in LAYERS:
                    continue
                out.write(f"{layer.getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                count[layer.getName()] += 1
if count["TopMetal2"] == 0 or count["TopVia2"] == 0:
    print(f"ring shapes: FAIL no TopMetal2 or TopVia2 shape in {os.environ['SHAPES_DB']}")
    sys.exit(1)
print("ring shapes: " + ", ".join(f"{count[layer]} {layer}" for layer in LAYERS))
