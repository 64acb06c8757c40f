import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--timestamps", action="store_true", help="write the time of the run into the headers")
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    # Paths are given whole, because a technology file's LEF paths count
    # from the DEF's folder and a miss there only drops the vias.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.abspath(args.map)
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"ERROR: top cell {args.top} is not in {args.def_file}")

    # CELL LAYOUTS
    # Every cell that the DEF places gets its drawn layout in place of the
    # LEF abstract; one that no GDS file holds stops the merge.
    abstracts = {layout.cell(index).name for index in top.each_child_cell()}
    abstracts = {name for name in abstracts if not name.startswith("VIA_")}
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(path, gds_options)
    missing = sorted(abstracts - drawn)
    if missing:
        sys.exit(f"ERROR: {len(missing)} cells have no layout, first {missing[0]}")

    # Only the top cell and the cells below it are written.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell(-1)

    # The GDS headers get no time of writing unless asked, so that one DEF
    # always gives the same file.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = args.timestamps
    layout.write(args.out_file, save_options)
    print(f"gds merge: {args.out_file}, {len(abstracts)} cell masters, "
          f"{top.hierarchy_levels()} levels")


if __name__ == "__main__":
    main()
