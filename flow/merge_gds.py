"""Stream a routed DEF to GDS with KLayout, with the cells' own layouts placed as instances."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader settings come from the platform's technology file
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.macro_resolution_mode = 1
    layer_map = ElementTree.parse(args.tech).getroot().findtext("reader-options/lefdef/layer-map")
    if not layer_map:
        sys.exit(f"{args.tech} has no LEF/DEF layer map")

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # The DEF reader draws each master from its LEF; those drawings go, and
    # the cells' GDS fills the empty cells by name. Vias stay as the DEF made them.
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            masters.add(cell.name)
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the top's tree is kept
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in result.each_cell():
        if cell.name in masters and cell.is_empty() and cell.child_cells() == 0:
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge: {cell.name} has no layout and stays an empty cell")
            else:
                empty.append(cell.name)
    if empty:
        sys.exit(f"merge: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    # The name may end in something other than .gds while it is written
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    result.write(args.out, save)
    print(f"merge: wrote {args.out}, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
