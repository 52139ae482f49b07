"""Lists the timing arcs of a chip Liberty by pin and related pin, and fails
when an arc joins one of the given input pins to a forbidden clock."""

import argparse
import re
import sys


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index
    raise ValueError("unbalanced Liberty group")


def groups(text, kind):
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        body, _ = group_body(text, match.end() - 1)
        yield match.group(1).strip(), body


def top_level_groups(text, kind):
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        body, end = group_body(text, match.end() - 1)
        yield match.group(1).strip(), body
        position = end + 1


def arcs(body):
    for _, timing in top_level_groups(body, "timing"):
        related = re.search(r"related_pin\s*:\s*\"?([^\";]*)\"?\s*;", timing)
        kind = re.search(r"timing_type\s*:\s*\"?([^\";]*)\"?\s*;", timing)
        if not related:
            raise ValueError("timing group without related_pin")
        yield related.group(1).strip(), kind.group(1).strip() if kind else "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--pin", action="append", required=True)
    parser.add_argument("--clock", required=True)
    args = parser.parse_args()

    try:
        text = open(args.liberty).read()
    except OSError as error:
        print(f"liberty arcs: FAIL, cannot read {args.liberty}: {error}")
        return 1
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = list(top_level_groups(text, "cell"))
    if len(cells) != 1:
        print(f"liberty arcs: FAIL, {len(cells)} cells in {args.liberty}, one expected")
        return 1
    pins = {name: body for name, body in top_level_groups(cells[0][1], "pin")}

    failed = False
    for name in args.pin:
        if name not in pins:
            print(f"liberty arcs: FAIL, no pin {name} in {args.liberty}")
            failed = True
            continue
        found = list(arcs(pins[name]))
        for related, kind in found:
            print(f"liberty arcs: {name} {kind} related to {related}")
        forbidden = [kind for related, kind in found if related == args.clock]
        if forbidden:
            print(f"liberty arcs: FAIL, {name} has {len(forbidden)} arcs related to {args.clock}")
            failed = True
        else:
            print(f"liberty arcs: {name}: {len(found)} arcs, none related to {args.clock}")
    if failed:
        return 1
    print(f"liberty arcs: PASS {args.liberty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
