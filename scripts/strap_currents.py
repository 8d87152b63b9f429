#!/usr/bin/env python3
"""Current of each M9 supply strap, from the ir files of a sign-off run."""

import argparse
import csv
import re
import sys
from pathlib import Path


def straps(tcl):
    """The feed rectangles on M9 that the run's ir inputs state, in microns."""
    match = re.search(r"^set ::so::sources (.*)$", tcl.read_text(), re.M)
    if not match:
        raise ValueError(f"{tcl} states no sources")
    boxes = re.findall(r'\[list "M9" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))
    if not boxes:
        raise ValueError(f"{tcl} states no M9 sources")
    return sorted(tuple(int(v) / 1000 for v in box) for box in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the run's folder, with ir/NET.tcl and ir/NET.current.csv")
    arguments = parser.parse_args()

    status = 0
    for net in ("VDD", "VSS"):
        folder = Path(arguments.signoff) / "ir"
        try:
            boxes = straps(folder / f"{net}.tcl")
            currents = [0.0] * len(boxes)
            with open(folder / f"{net}.current.csv") as file:
                for row in csv.DictReader(file):
                    layers = {row["Node0 Layer"], row["Node1 Layer"]}
                    if layers != {"M8", "M9"}:
                        continue
                    x, y = float(row["Node0 X location"]), float(row["Node0 Y location"])
                    # The solver puts a cut's node on its own grid, up to about a strap's width from it.
                    index = min(range(len(boxes)), key=lambda i: abs((boxes[i][0] + boxes[i][2]) / 2 - x))
                    box = boxes[index]
                    if abs((box[0] + box[2]) / 2 - x) > box[2] - box[0] or not box[1] - 1 <= y <= box[3] + 1:
                        raise ValueError(f"an M8-M9 cut at {x}, {y} lies under no strap of {net}")
                    currents[index] += abs(float(row["Current"]))
        except (OSError, ValueError, KeyError) as error:
            print(f"strap currents FAIL {net}: {error}")
            status = 1
            continue
        print(f"{net}: {len(boxes)} straps, {1e3 * sum(currents):.1f} mA in all")
        for box, current in zip(boxes, currents):
            print(f"  x {(box[0] + box[2]) / 2:8.3f} um  {1e3 * current:6.1f} mA")
    return status


if __name__ == "__main__":
    sys.exit(main())
