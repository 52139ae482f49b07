import os
import sys

import odb

TARGET = 53.0
TOLERANCE = 2.0
PHYSICAL_ONLY = ("CORE_SPACER",)
DECAP_PREFIX = "sg13g2_decap_"


def load_block():
    db = odb.dbDatabase.create()
    if os.environ.get("UTIL_DB"):
        odb.read_db(db, os.environ["UTIL_DB"])
    elif os.environ.get("UTIL_DEF"):
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef")
        for lef in ("sg13g2_tech.lef", "sg13g2_stdcell.lef"):
            odb.read_lef(db, os.path.join(kit, lef))
        odb.read_def(db.getTech(), os.environ["UTIL_DEF"])
    else:
        raise RuntimeError("set UTIL_DB to a database or UTIL_DEF to a DEF")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("no design was read")
    return chip.getBlock()


def main():
    block = load_block()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        raise RuntimeError("the design has no core area (no rows)")

    # AREA BY CLASS
    cells = macros = decaps = fill = 0.0
    cell_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        kind = master.getType()
        if kind == "BLOCK":
            macros += area
        elif not kind.startswith("CORE"):
            continue
        elif kind in PHYSICAL_ONLY:
            fill += area
        elif master.getName().startswith(DECAP_PREFIX):
            decaps += area
        else:
            cells += area
            cell_count += 1

    # Fill and decap cells only occupy what is left, so they are not counted.
    utilization = 100.0 * (cells + macros) / core_area
    width = die.dx() / dbu
    height = die.dy() / dbu
    print(f"utilization: {cell_count} standard cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um = {core_area:.0f} um2")
    print(f"utilization: left out decap {decaps:.0f} um2 and fill {fill:.0f} um2")
    print(f"utilization: die {width:.1f} x {height:.1f} um, aspect {height / width:.2f}")
    print(f"utilization: {utilization:.1f}% against {TARGET:.0f}% (within {TOLERANCE:.0f} points)")
    if abs(utilization - TARGET) > TOLERANCE:
        print(f"UTILIZATION FAIL: {utilization:.1f}% is {utilization - TARGET:+.1f} points from {TARGET:.0f}%")
        return 1
    print("UTILIZATION PASS")
    return 0


try:
    status = main()
except Exception as error:
    print(f"UTILIZATION FAIL: {error}")
    status = 1
sys.stdout.flush()
os._exit(status)
