import argparse

import klayout.db as db


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
arguments = parser.parse_args()

# DESIGN
# The technology file gives the layer map: wires and vias on datatype 0, pins on 251 and
# their labels on 2. LEF paths are given whole, because the technology file counts its own
# from the DEF's folder and a GDS streamed from elsewhere would lose its vias.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
masters = {layout.cell(index).name for index in top.each_child_cell()}

# CELLS
# Every master is left empty by the DEF reader and filled from the kit's GDS. The banks
# have no layout in the kit and stay empty, so sign-off takes them as their LEF pins.
for path in arguments.gds:
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
empty = sorted(name for name in masters if layout.cell(name).is_empty())
print(f"stream: {len(masters)} masters, without layout: {', '.join(empty) or 'none'}")

layout.write(arguments.out)
