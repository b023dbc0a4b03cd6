# ==============================================================================
# merge_gds.py
# Streams the final DEF and merges cell layouts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="fake.*",
                        help="cells that have no layout, as a regular expression")
    args = parser.parse_args()

    # Layer map from the platform, LEF paths given whole
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # The DEF reader draws each master from its LEF. Those abstracts are
    # cleared, so the cells take the shapes of the kit's GDS as instances.
    masters = macro_names(args.lef)
    placed = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
            placed[cell.name] = cell.cell_index()

    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty)
    missing = []
    for name, index in sorted(placed.items()):
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_instances() == 0:
            if allowed.fullmatch(name):
                print(f"no layout, kept empty: {name}")
            else:
                missing.append(name)
    if missing:
        print("ERROR: no layout for " + " ".join(missing), file=sys.stderr)
        return 1

    # Cells that the GDS files bring and the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    layout.write(args.out)
    print(f"wrote {args.out}: {len(placed)} masters, top {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
