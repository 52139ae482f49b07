import json
import os

import odb

# DATABASE
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["EXPORT_ODB"])
block = database.getChip().getBlock()

# INSTANCES AND PORTS
instances = []
for inst in block.getInsts():
    connections = {}
    directions = {}
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None:
            continue
        connections[mterm.getName()] = net.getName()
        directions[mterm.getName()] = mterm.getIoType()
    x, y = inst.getLocation()
    instances.append({
        "name": inst.getName(),
        "master": inst.getMaster().getName(),
        "connections": connections,
        "directions": directions,
        "location": [x, y],
    })

ports = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    ports.append({"name": bterm.getName(), "net": net.getName(), "direction": bterm.getIoType()})

with open(os.environ["EXPORT_JSON"], "w") as stream:
    json.dump({"instances": instances, "ports": ports}, stream)
print(f"export: {len(instances)} instances, {len(ports)} ports")
