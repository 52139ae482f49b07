import collections
import re
import sys

TILE = 300.0


def summarize(path):
    with open(path) as stream:
        text = stream.read()
    for number, line in enumerate(text.splitlines(), 1):
        if line.strip() and not re.match(r"(violation type: |\tsrcs: |\tcomment: |\tbbox = )", line):
            raise RuntimeError(f"{path}:{number}: unparsed line: {line[:80]}")
    overflows = [int(value) for value in re.findall(r"overflow:(\d+)", text)]
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\)", text)
    kinds = collections.Counter(re.findall(r"violation type: (\w+)", text))
    if len(overflows) != len(boxes) or len(boxes) != sum(kinds.values()):
        raise RuntimeError(f"{path}: {len(boxes)} boxes, {len(overflows)} overflow figures, "
                           f"{sum(kinds.values())} violations")
    tiles = collections.Counter()
    for (x, y), overflow in zip(boxes, overflows):
        tiles[(int(float(x) // TILE * TILE), int(float(y) // TILE * TILE))] += overflow
    print(f"{path}")
    print(f"  {len(boxes)} congested edges ({kinds['Horizontal']} horizontal, "
          f"{kinds['Vertical']} vertical), total overflow {sum(overflows)}")
    for (x, y), overflow in tiles.most_common(5):
        print(f"  {x:5.0f}-{x + TILE:5.0f} x {y:5.0f}-{y + TILE:5.0f} um: overflow {overflow}")


if len(sys.argv) < 2:
    sys.exit("usage: congestion_summary.py CONGESTION.rpt ...")
for argument in sys.argv[1:]:
    try:
        summarize(argument)
    except (OSError, RuntimeError) as error:
        sys.exit(f"congestion summary: FAIL {error}")
