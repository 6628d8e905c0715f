#!/usr/bin/env python3
"""GDS of the ARE block from its DEF and the kit's cell layouts"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and the given LEFs, not those beside the DEF
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Empty the cells drawn from LEF and fill them from the kit's layouts; the DEF's vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Keep what the top cell uses, and refuse an empty cell that is not a black box
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name not in args.black_box]
    if empty:
        print(f"gds: FAIL {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
        return 1

    # Copy each pin shape to the label datatype, beside the port's name that the DEF reader put there
    pin_datatype = options.lefdef_config.pins_datatype
    label_datatype = options.lefdef_config.labels_datatype
    merged_top = merged.top_cell()
    copied = 0
    for info in list(merged.layer_infos()):
        if info.datatype != pin_datatype:
            continue
        target = merged.layer(info.layer, label_datatype)
        for shape in merged_top.shapes(merged.layer(info)).each():
            merged_top.shapes(target).insert(shape)
            copied += 1
    texts = sum(1 for info in merged.layer_infos() if info.datatype == label_datatype
                for shape in merged_top.shapes(merged.layer(info)).each() if shape.is_text())
    print(f"gds: {copied} pin shapes copied to the label datatype, {texts} port names there")
    if copied == 0 or texts == 0:
        print("gds: FAIL no pins or no port names on the label datatype")
        return 1

    # Write without time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"gds: wrote {args.out}, {sum(1 for _ in merged.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
