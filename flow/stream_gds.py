import argparse
import glob
import os
import re
import sys

import klayout.db as kdb


def lef_macros(lef_files):
    names = set()
    for lef_file in lef_files:
        with open(lef_file) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' GDS into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP AND VIEWS
    # The platform's technology file gives the layer map. Its LEF paths are
    # relative, so every LEF is named here by its full path, or the vias
    # would be lost.
    tech = kdb.Technology()
    tech.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    cell_lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    tech_lef = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    options.lefdef_config.lef_files = [tech_lef] + cell_lefs + args.macro_lef
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"ERROR: no cell {args.top} in {args.def_file}")

    # CELLS
    # The DEF reader fills each library cell with its LEF view. Those views
    # are emptied and the cells take their layout from the kit's GDS, so that
    # every cell stays an instance. Vias and the top's own wiring stay.
    library_cells = lef_macros(cell_lefs + args.macro_lef)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in library_cells:
            cell.clear()
    for gds in sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        layout.read(gds)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # CHECKS
    # A cell left empty fails unless it is listed as allowed, since the kit
    # ships no layout for the fake macros.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"empty cell allowed: {cell.name}")
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                faults += 1
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is placed nowhere")
            faults += 1
    if faults:
        sys.exit(f"ERROR: {faults} faults, no GDS written")

    merged.write(args.out)
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"wrote {args.out}: top {args.top}, {merged.cells()} cells, {instances} instances")


if __name__ == "__main__":
    main()
