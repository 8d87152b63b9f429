#!/usr/bin/env python3
"""Fill of the strips in front of each lane's west pins, from a layout stage's DEF."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from check_floorplan import read_def, read_lefs  # noqa: E402

REGFILE_CHANNEL = 2.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()

    masters = read_lefs(arguments.platform)
    design = read_def(arguments.layout)
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    band = (core[3] - core[1]) / 4

    buffers = {}
    for name, (master, place) in design["components"].items():
        if master == "fakeregfile_64x64" and place:
            lane = int(name.split("[")[1].split("]")[0].strip("\\"))
            buffers[lane] = (place[1], place[2], place[1] + masters[master]["width"], place[2] + masters[master]["height"])
    if sorted(buffers) != [0, 1, 2, 3]:
        print(f"lane strips FAIL: elastic buffers found for lanes {sorted(buffers)}")
        return 1

    print(f"{'lane':>4} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'area':>7} {'cells':>7} {'fill':>6} {'hold cells':>10}")
    for lane in range(4):
        top = core[3] - lane * band
        bottom = top - band
        macro = buffers[lane]
        if macro[1] - bottom > top - macro[3]:
            strip = (core[0], bottom, macro[2] + REGFILE_CHANNEL, macro[1])
        else:
            strip = (core[0], macro[3], macro[2] + REGFILE_CHANNEL, top)
        strip_area = (strip[2] - strip[0]) * (strip[3] - strip[1])
        area = 0.0
        holds = 0
        for name, (master, place) in design["components"].items():
            if not place or master not in masters or masters[master]["class"] == "BLOCK":
                continue
            x, y = place[1], place[2]
            if strip[0] <= x < strip[2] and strip[1] <= y < strip[3]:
                if masters[master]["class"].startswith("CORE") and "FILLER" not in master and "TAPCELL" not in master:
                    area += masters[master]["width"] * masters[master]["height"]
                    holds += name.startswith("hold")
        print(f"{lane:>4} {strip[0]:7.2f} {strip[1]:7.2f} {strip[2]:7.2f} {strip[3]:7.2f} {strip_area:7.1f} {area:7.1f}"
              f" {100 * area / strip_area:5.1f}% {holds:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
