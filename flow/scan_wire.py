import collections
import fnmatch
import os
import sys

import odb

SCAN_MASTERS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
LOCKUP_MASTER = "sg13g2_dllrq_1"
DATA_BUFFERS = ("sg13g2_buf_*", "sg13g2_dlygate*", "sg13g2_inv_*")
LIMIT = 0.08


def load_block():
    db = odb.dbDatabase.create()
    if os.environ.get("SCAN_DB"):
        odb.read_db(db, os.environ["SCAN_DB"])
    elif os.environ.get("SCAN_DEF"):
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef")
        lefs = [os.path.join(kit, "sg13g2_tech.lef"), os.path.join(kit, "sg13g2_stdcell.lef")]
        if os.environ.get("SCAN_LEFS"):
            lefs = os.environ["SCAN_LEFS"].split()
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), os.environ["SCAN_DEF"])
    else:
        raise RuntimeError("set SCAN_DB to a database or SCAN_DEF to a DEF")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("no design was read")
    return chip.getBlock()


def is_data_buffer(master_name):
    return any(fnmatch.fnmatch(master_name, pattern) for pattern in DATA_BUFFERS)


def is_supply(net):
    return net.getSigType() in ("POWER", "GROUND")


def is_pad(master):
    return master.getType().startswith("PAD") or master.getType().startswith("COVER")


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# CHAIN PINS

def chain_pins(block):
    """Ids of the input pins that carry scan data, with buffers that serve only them."""
    pins = set()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if master in SCAN_MASTERS and pin == "SCD":
                pins.add(iterm.getId())
            elif master == LOCKUP_MASTER and pin == "D":
                pins.add(iterm.getId())
            elif pin == "A" and ("u_scan_out_buf" in name or "u_scan_in_buf" in name):
                pins.add(iterm.getId())

    # buffers whose loads all carry scan data carry it too
    changed = True
    while changed:
        changed = False
        for inst in block.getInsts():
            if not is_data_buffer(inst.getMaster().getName()):
                continue
            source = inst.findITerm("A")
            if source is None or source.getId() in pins:
                continue
            net = output_net(inst)
            if net is None or net.getBTerms():
                continue
            net_loads = loads(net)
            if net_loads and all(load.getId() in pins for load in net_loads):
                pins.add(source.getId())
                changed = True
    return pins


# ROUTED TREE

def routed_graph(net):
    """Nodes (layer, x, y) and edges with length, from the net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return None
    segments = []
    vias = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if point is not None and (x, y) != point:
                segments.append((layer, point, (x, y)))
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            other = top if layer == bottom else bottom
            if point is not None:
                vias.append(((layer,) + point, (other,) + point))
            layer = other

    # split each segment where another shape meets it
    stops = collections.defaultdict(set)
    for layer, start, end in segments:
        stops[layer].add(start)
        stops[layer].add(end)
    for lower, upper in vias:
        stops[lower[0]].add(lower[1:])
        stops[upper[0]].add(upper[1:])
    edges = collections.defaultdict(dict)
    for layer, start, end in segments:
        x_low, x_high = sorted((start[0], end[0]))
        y_low, y_high = sorted((start[1], end[1]))
        inside = sorted(p for p in stops[layer] if x_low <= p[0] <= x_high and y_low <= p[1] <= y_high)
        for first, second in zip(inside, inside[1:]):
            a = (layer,) + first
            b = (layer,) + second
            length = abs(first[0] - second[0]) + abs(first[1] - second[1])
            edges[a][b] = length
            edges[b][a] = length
    for lower, upper in vias:
        edges[lower][upper] = 0
        edges[upper][lower] = 0
    return edges


def graph_length(edges):
    return sum(length for node in edges for length in edges[node].values()) // 2


def pin_nodes(iterm, edges):
    """Wire nodes inside the pin's shapes, or the nearest one."""
    shapes = [(layer.getName(), rect) for layer, rect in iterm.getGeometries() if layer is not None]
    inside = set()
    for node in edges:
        for layer, rect in shapes:
            if node[0] == layer and rect.xMin() <= node[1] <= rect.xMax() and rect.yMin() <= node[2] <= rect.yMax():
                inside.add(node)
    if inside or not edges:
        return inside
    box = iterm.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    layers = {layer for layer, rect in shapes}
    candidates = [node for node in edges if node[0] in layers] or list(edges)
    return {min(candidates, key=lambda node: abs(node[1] - x) + abs(node[2] - y))}


def spanning_length(edges, keep):
    """Length of the wire left after pruning every branch that reaches no kept node."""
    degree = {node: len(edges[node]) for node in edges}
    removed = set()
    length = graph_length(edges)
    leaves = [node for node in edges if degree[node] <= 1 and node not in keep]
    while leaves:
        node = leaves.pop()
        if node in removed:
            continue
        removed.add(node)
        for other, edge in edges[node].items():
            if other in removed:
                continue
            length -= edge
            degree[other] -= 1
            if degree[other] <= 1 and other not in keep:
                leaves.append(other)
    return length


# MEASURE

# A net whose every load is a chain pin counts whole. A functional net that
# also feeds a chain pin counts only the branches of its routed tree that
# serve nothing but chain pins.
def measure(block):
    pins = chain_pins(block)
    if not pins:
        raise RuntimeError("no chain pins (SCD, lockup D, scan port buffers) in the design")
    total = 0
    scan = 0
    whole = 0
    shared = 0
    unrouted = 0
    for net in block.getNets():
        if is_supply(net):
            continue
        edges = routed_graph(net)
        if edges is None:
            # a bond pad meets its pad cell without wire
            cells = [iterm for iterm in net.getITerms() if not is_pad(iterm.getInst().getMaster())]
            if len(cells) > 1:
                unrouted += 1
            continue
        length = graph_length(edges)
        total += length
        net_loads = loads(net)
        scan_loads = [load for load in net_loads if load.getId() in pins]
        driver = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        from_scan_output = any("u_scan_out_buf" in iterm.getInst().getName() for iterm in driver)
        if from_scan_output or (scan_loads and len(scan_loads) == len(net_loads) and not net.getBTerms()):
            scan += length
            whole += 1
        elif scan_loads:
            keep_all = set()
            keep_functional = set()
            for iterm in net.getITerms():
                nodes = pin_nodes(iterm, edges)
                keep_all |= nodes
                if iterm.getId() not in pins:
                    keep_functional |= nodes
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    for box in bpin.getBoxes():
                        for node in edges:
                            if box.xMin() <= node[1] <= box.xMax() and box.yMin() <= node[2] <= box.yMax():
                                keep_all.add(node)
                                keep_functional.add(node)
            scan += spanning_length(edges, keep_all) - spanning_length(edges, keep_functional)
            shared += 1
    return total, scan, whole, shared, unrouted


def main():
    try:
        block = load_block()
        total, scan, whole, shared, unrouted = measure(block)
    except Exception as error:  # a check that cannot run fails
        print(f"scan wire: FAIL could not run: {error}")
        return 1
    units = block.getDbUnitsPerMicron()
    if total == 0:
        print("scan wire: FAIL no routed signal wire")
        return 1
    if unrouted:
        print(f"scan wire: FAIL {unrouted} nets have no routed wire")
        return 1
    fraction = scan / total
    print(f"scan wire: {scan / units:.1f} um of scan data ({whole} nets whole, {shared} shared) in {total / units:.1f} um of routed signal wire")
    print(f"scan wire: {100 * fraction:.2f}% (limit {100 * LIMIT:.0f}%)")
    if fraction > LIMIT:
        print("scan wire: FAIL")
        return 1
    print("scan wire: PASS")
    return 0


# OpenROAD's Python reports SystemExit as an error, so the status leaves
# through os._exit.
if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"scan wire: FAIL: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
