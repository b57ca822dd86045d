#!/usr/bin/env python3
"""Merge the final DEF with the cell layouts into one GDS."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True, help="the SRAM views that the layout was made with")
    parser.add_argument("--allow-empty", default=r"fakeram.*",
                        help="cells that may stay without a layout (the kit ships none for its SRAMs)")
    args = parser.parse_args()

    platform = args.platform
    lef_dir = os.path.join(platform, "lef")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # LEF files by absolute path, since the technology's own are relative
    # to a folder that differs from ours.
    lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        [os.path.abspath(path) for path in args.macro_lefs]
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    cells = db.Layout()
    for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        cells.read(gds)

    # Cell layouts
    # Each master keeps its name and stays an instance. Its LEF view is
    # replaced by the kit's layout.
    allow_empty = re.compile(args.allow_empty)
    replaced = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            continue
        source = cells.cell(cell.name) if cells.has_cell(cell.name) else None
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif allow_empty.fullmatch(cell.name):
            empty.append(cell)
        else:
            missing.append(cell.name)
    if missing:
        print("gds: no layout for " + ", ".join(sorted(missing)), file=sys.stderr)
        return 1

    # Pins
    # The SRAMs keep only their LEF pins, which are copied to the drawn metal
    # so that the wires that end on them meet metal. Top-level pins are
    # copied too, because the router does not always cover a whole pin.
    pin_layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 251:
            drawn = layout.layer(info.layer, 0)
            pin_layers.append((index, drawn))
    copied = 0
    for cell in empty + [top]:
        for pin_layer, drawn in pin_layers:
            shapes = cell.shapes(pin_layer)
            if not shapes.is_empty():
                region = db.Region(shapes)
                cell.shapes(drawn).insert(region)
                copied += region.count()

    layout.write(args.out)
    print(f"gds: {replaced} cell layouts merged, {len(empty)} SRAM cells kept as their pins, "
          f"{copied} pin shapes copied to metal, top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
