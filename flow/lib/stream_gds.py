import re
import sys

import pya


def main():
    # READ THE DEF
    # The names used here come from klayout's -rd options. The kit's layer map comes from its
    # technology file, and the LEF paths are given whole, since the file's own are relative.
    technology = pya.Technology()
    technology.load(layer_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files.split()
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"stream: no cell {top} in {def_file}")
        return 1

    # CELL LAYOUTS
    # The DEF gives each master as an abstract, which the kit's GDS then replaces.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in gds_files.split():
        layout.read(gds)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(top_cell)

    # CHECKS
    errors = 0
    allowed = re.compile(empty) if empty else None
    for cell in result.each_cell():
        if cell.name != top and cell.parent_cells() == 0:
            print(f"stream: orphan cell {cell.name}")
            errors += 1
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"stream: {cell.name} has no layout")
            errors += 1

    result.write(out_file)
    print(f"stream: wrote {out_file} with {result.cells()} cells")
    return 1 if errors else 0


sys.exit(main())
