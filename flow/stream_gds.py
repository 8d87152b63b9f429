#!/usr/bin/env python3
"""GDS of the routed block: the DEF's wires and vias with the cells' own layouts merged in."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True, help="the platform's folder")
    parser.add_argument("--work", required=True, help="folder for the run-time copy of the technology file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="eggshell_cpr")
    parser.add_argument("--black-boxes", default="fakeram_32x46,fakeregfile_64x64",
                        help="macros that have no layout in the kit")
    args = parser.parse_args()

    # Technology
    # The platform's file names its LEF relative to the folder of the DEF, so the copy gets an absolute
    # path. Without it the vias are lost with only a warning.
    platform = os.path.abspath(args.platform)
    # The cell and macro abstracts give the reader each master's outline, without which a flipped
    # instance lands one row off its place.
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in args.black_boxes.split(",")]
    entries = "".join("<lef-files>%s</lef-files>" % lef for lef in lefs)
    text = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
    text, count = re.subn(r"<lef-files>[^<]*</lef-files>", entries, text)
    if count != 1:
        sys.exit("the platform's technology file names %d LEF entries, expected one" % count)
    text = re.sub(r"<base-path>[^<]*</base-path>", "<base-path>%s</base-path>" % os.path.abspath(args.work), text)
    os.makedirs(args.work, exist_ok=True)
    tech_file = os.path.join(args.work, "asap7.lyt")
    open(tech_file, "w").write(text)
    tech = db.Technology()
    tech.load(tech_file)

    # Routed design, then the cells
    layout = db.Layout()
    layout.read(args.def_file, tech.load_layout_options)

    # The abstracts' own shapes give way to the cells' layouts, vias and fill aside, and the
    # macros without a layout stay empty black boxes.
    top_index = layout.cell(args.top).cell_index()
    black_boxes = set(args.black_boxes.split(","))
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    cells = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    if not cells:
        sys.exit("no cell layouts in %s/gds" % platform)
    for gds in cells:
        layout.read(gds)

    # Only the block and what it places go out.
    out = db.Layout()
    out.dbu = layout.dbu
    top = out.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    empty = [cell.name for cell in out.each_cell() if cell.is_empty() and cell.name not in black_boxes]
    if empty:
        sys.exit("cells without a layout: %s" % " ".join(sorted(empty)))
    out.write(args.out)
    print("%s: %d cells, black boxes %s" % (args.out, out.cells(), " ".join(sorted(black_boxes))))


if __name__ == "__main__":
    main()
