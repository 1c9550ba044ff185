# Final layout to GDS, with the kit's cell and SRAM layouts merged in
# klayout -b -r flow/gds.py -rd def_file=... -rd gds_file=... -rd top=... -rd lef_files=... -rd gds_files=...

import os

import pya

tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))

for name in [def_file] + lef_files.split() + gds_files.split():
    if not os.path.isfile(name):
        raise RuntimeError(f"missing input file {name}")

# DEF and LEF
# The map file is found from the technology's own folder, and the LEFs by
# absolute path, so that the result does not depend on the working folder.
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"the DEF has no cell {top}")

# Kit layouts
# Every cell but the top and the DEF's own vias is cleared and read again
# from the GDS files. A cell left empty stops the run.
library_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA_"):
        continue
    library_cells.add(cell.name)
    cell.clear()

for name in gds_files.split():
    layout.read(name)

empty = sorted(name for name in library_cells if layout.cell(name).bbox().empty())
if empty:
    raise RuntimeError(f"no GDS for {len(empty)} cells: {' '.join(empty[:10])}")

# Top cell and what it instantiates only
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# No time stamps, so that two builds of one layout give the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(gds_file, save)

used = [cell.name for cell in result.each_cell()]
print(f"gds: {gds_file}, {len(used)} cells, top {top}, {top_cell.bbox().width() * layout.dbu:.2f} x "
      f"{top_cell.bbox().height() * layout.dbu:.2f} um")
