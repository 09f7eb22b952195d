import os
import sys

import klayout.db as db

# INPUTS
# Given with -rd on the command line: design, def_file, gds_file, lef_files and cell_gds_files (both
# space-separated), tech_file (the platform's .lyt) and map_file.
lefs = [os.path.abspath(path) for path in lef_files.split()]  # noqa: F821
cell_layouts = [os.path.abspath(path) for path in cell_gds_files.split()]  # noqa: F821
run_dir = os.path.dirname(os.path.abspath(gds_file))  # noqa: F821

# TECHNOLOGY
# A run-time copy of the technology names every LEF by its full path. With relative paths, which KLayout
# resolves from the DEF's folder, the vias of the routing silently drop out of the stream.
technology = db.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.abspath(map_file)  # noqa: F821
options.lefdef_config.read_lef_with_def = True
technology.save(os.path.join(run_dir, "stream.lyt"))

# ROUTED DESIGN
layout = db.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821
if top is None:
    sys.exit(f"no cell {design} in {def_file}")  # noqa: F821

# The LEF views of the cells stand in until the layouts are read; vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# CELL LAYOUTS
drawn = set()
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)  # noqa: F821

# CHECKS
# A cell counts as missing when no layout file holds it. Some of the memories' own parts are drawn empty in the
# kit and are kept as they are.
errors = 0
for cell in stream.each_cell():
    if cell.name != design and not cell.name.startswith("VIA") and cell.name not in drawn:  # noqa: F821
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

via_count = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA"))
print(f"cells {stream.cells()}, via cells {via_count}")
if via_count == 0:
    print("error: the stream holds no vias")
    errors += 1

if errors:
    sys.exit(f"{errors} errors, {gds_file} not written")  # noqa: F821
# No time stamps, so that one database always streams to the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(gds_file, save_options)  # noqa: F821
print(f"wrote {gds_file}")  # noqa: F821
