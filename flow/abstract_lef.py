#!/usr/bin/env python3
"""Block abstract for the chip: M7 kept open on the reserved tracks, pins held to the die edge."""

import argparse
import os
import re
import sys


def layer_rules(tech_lef, layer):
    text = open(tech_lef).read()
    body = re.search(r"^LAYER %s\b(.*?)^END %s\b" % (layer, layer), text, re.S | re.M)
    if not body:
        sys.exit("no layer %s in %s" % (layer, tech_lef))
    rules = {}
    for key in ("PITCH", "WIDTH", "SPACING"):
        found = re.search(r"^\s*%s\s+([0-9.]+)\s*;" % key, body.group(1), re.M)
        if not found:
            sys.exit("no %s for %s in %s" % (key, layer, tech_lef))
        rules[key] = float(found.group(1))
    return rules


def reserved_tracks(def_file, layer, pitch_dbu):
    """Tracks on the layer's own pitch that none of the DEF's track grids holds, in database units."""
    text = open(def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit("no DIEAREA in %s" % def_file)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    grids = re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % layer, text, re.M)
    if len(grids) < 2:
        sys.exit("%s has %d vertical track grids on %s, expected two or more" % (def_file, len(grids), layer))
    used = set()
    for start, count, step in grids:
        used.update(int(start) + i * int(step) for i in range(int(count)))
    pitch = round(pitch_dbu * units)
    first = min(used) % pitch
    free = [x for x in range(first, x1, pitch) if x >= x0 and x not in used]
    if not free:
        sys.exit("no reserved %s track found in %s" % (layer, def_file))
    return units, (x0, y0, x1, y1), free


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the layout tool")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layer", default="M7", help="layer with reserved tracks")
    parser.add_argument("--supply-layer", default="M9", help="layer of the supply pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules = layer_rules(args.tech, args.layer)
    units, (x0, y0, x1, y1), free = reserved_tracks(args.def_file, args.layer, rules["PITCH"])
    text = open(args.lef).read()

    # Pins
    # Signal pins must touch the die edge, supply pins lie on the supply layer alone.
    failures = []
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M)
    if not pins:
        failures.append("no pins in %s" % args.lef)
    for name, body in pins:
        use = re.search(r"USE (\w+)", body).group(1)
        layers = set(re.findall(r"LAYER (\w+)", body))
        rects = [tuple(float(v) for v in rect)
                 for rect in re.findall(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)", body)]
        if not rects:
            failures.append("pin %s has no shape" % name)
        if use in ("POWER", "GROUND"):
            if layers != {args.supply_layer}:
                failures.append("supply pin %s is on %s" % (name, " ".join(sorted(layers))))
        elif not all(r[0] <= 0 or r[1] <= 0 or r[2] >= width or r[3] >= height for r in rects):
            failures.append("pin %s does not touch the die edge" % name)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)

    # M7 obstruction
    # The whole-die rectangle becomes strips between the reserved tracks. Each track keeps half a wire
    # width and a spacing clear on either side, so that a chip wire on it passes the block.
    keep = round((rules["WIDTH"] / 2 + rules["SPACING"]) * units)
    edges = [x0] + [edge for x in free for edge in (x - keep, x + keep)] + [x1]
    strips = []
    for left, right in zip(edges[0::2], edges[1::2]):
        if right > left:
            strips.append("     RECT  %g %g %g %g ;" % (left / units, y0 / units, right / units, y1 / units))
    block = re.compile(r"(    LAYER %s ;\n)     RECT  [-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ ;\n" % args.layer)
    if len(block.findall(text.split("  OBS", 1)[-1])) != 1:
        sys.exit("%s has no single %s obstruction to open" % (args.lef, args.layer))
    head, obstructions = text.split("  OBS", 1)
    obstructions = block.sub(lambda match: match.group(1) + "\n".join(strips) + "\n", obstructions)

    # Header
    # The writer's own stamp names the tool and its build, so it gives way to a line on what made the file.
    head = re.sub(r"\A(#[^\n]*\n)+", "", head)
    stage = os.path.splitext(os.path.basename(args.def_file))[0]
    stamp = ("# Abstract of eggshell_cpr, generated by flow/abstract.tcl and flow/abstract_lef.py from %s.odb and %s.def\n"
             % (stage, stage))
    open(args.out, "w").write(stamp + head + "  OBS" + obstructions)
    print("%d pins on the edge, %d reserved %s tracks left open in %d strips"
          % (len(pins), len(free), args.layer, len(strips)))


if __name__ == "__main__":
    main()
