#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, against the specification's limit."""

import argparse
import re
import sys
from pathlib import Path

# Eggshell-CPR plan, section Timing budgets
SLVT_LIMIT = 0.32

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
# Taps, fillers and decaps have no function, so they count on neither side.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path, macros):
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    blocks = 0
    text = Path(path).read_text()
    if not re.search(r"^\s*module\s+\w+", text, re.M) or not re.search(r"^\s*endmodule", text, re.M):
        raise ValueError(f"{path} holds no whole module")
    for cell in INSTANCE.findall(text):
        if cell == "module":
            continue
        match = KIT_CELL.match(cell)
        if match and PHYSICAL.match(match.group(1)):
            physical += 1
        elif match:
            counts[match.group(2)] += 1
        elif cell in macros:
            blocks += 1
        else:
            raise ValueError(f"{path}: cell {cell} is neither a kit cell nor a macro")
    if sum(counts.values()) == 0:
        raise ValueError(f"{path}: no kit cells found")
    return counts, physical, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--macros", nargs="*", default=["fakeram_32x46", "fakeregfile_64x64"])
    arguments = parser.parse_args()

    misses = []
    print(f"{'netlist':44s} {'cells':>7s} {'RVT':>7s} {'LVT':>7s} {'SLVT':>7s} {'SLVT %':>7s}")
    try:
        for path in arguments.netlists:
            counts, physical, blocks = count(path, set(arguments.macros))
            cells = sum(counts.values())
            share = counts["SL"] / cells
            print(f"{path:44s} {cells:7d} {counts['R']:7d} {counts['L']:7d} {counts['SL']:7d} {100 * share:7.1f}"
                  f"   ({physical} taps and fillers, {blocks} macros not counted)")
            if share > SLVT_LIMIT:
                misses.append(f"{path} {100 * share:.1f} %")
    except (OSError, ValueError) as error:
        print(f"check-slvt FAIL: {error}")
        return 1
    if misses:
        print(f"check-slvt FAIL: SLVT share above {100 * SLVT_LIMIT:.0f} % in " + ", ".join(misses))
        return 1
    print(f"check-slvt PASS: SLVT share within {100 * SLVT_LIMIT:.0f} % in {len(arguments.netlists)} netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
