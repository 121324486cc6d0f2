"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and every LEF given here
    # The technology file names its LEF relative to the DEF, so the list is replaced by absolute paths.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.produce_lef_pins = True
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, options)

    # Replace each cell's LEF view by its layout, keeping the macros' LEF pins
    used = {layout.cell(index).name for index in layout.cell(args.top).each_child_cell()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        print(f"merge_gds: reading {path}")
        layout.read(path, merge)
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()
    replaced = sorted(name for name in used if not name.startswith("VIA") and layout.cell(name) is not None)
    print(f"merge_gds: {len(replaced)} cells placed")

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {args.top}")

    # Fail on any placed cell that still has no layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    children = sum(1 for _ in top.each_child_cell())
    instances = top.child_instances()
    print(f"merge_gds: {instances} instances of {children} cells under {args.top}")
    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
