import os
import re
import sys

import klayout.db as db


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main(def_path, gds_path):
    cell_lefs = os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()

    # DEF WITH THE PLATFORM'S LAYER MAP
    # The LEF files are named in full, and none are picked up beside the DEF,
    # where the slice's own abstract lies. The layout keeps the technology's
    # 0.25 nm unit of the cells' GDS, and the reader scales the DEF's 1 nm
    # grid to it with a warning.
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.environ["TECH_LEF"]] + cell_lefs
    lefdef.read_lef_with_def = False
    lefdef.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(os.environ["DESIGN_NAME"])

    # CELL LAYOUTS
    # The DEF reader draws each cell from its LEF. Those drawings are cleared,
    # and the cells of the same name in the GDS files fill them. A hardened
    # block's GDS holds the kit's cells again, so each cell is filled once,
    # by the first file that has it, and later copies are skipped.
    masters = macro_names(cell_lefs)
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
            cell.ghost_cell = True
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in os.environ["GDS_FILES"].split():
        layout.read(path, merge)

    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(index, -1)

    # MISSING LAYOUTS
    allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            if allowed.fullmatch(cell.name):
                print(f"Cell {cell.name} has no layout and stays a black box")
            else:
                missing.append(cell.name)
    if missing:
        print(f"Error: no layout for {', '.join(sorted(missing))}")
        return 1

    layout.write(gds_path)
    print(f"Wrote {gds_path}: {len(top.called_cells())} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
