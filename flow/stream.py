# GDS of the layout: the final DEF with the kit's cell and SRAM layouts merged in
import os
import sys

import klayout.db as db

def_file, kit, gds_file = sys.argv[1:4]
tech_dir = os.path.join(os.path.dirname(kit), "libs.tech", "klayout", "tech")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"),
]
cell_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds"),
]

# The technology's LEF list is read relative to the DEF, so the files are given with full paths here
technology = db.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(tech_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("expected one top cell in %s, found %d" % (def_file, len(tops)))
top = tops[0]

# Abstracts out, the kit's layouts in
vias = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA") or "_VIA" in cell.name or cell.name.startswith("via"):
        vias.add(cell.name)
        continue
    cell.clear()
for path in cell_files:
    layout.read(path)

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name not in vias and cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit("cells without a layout: %s" % " ".join(sorted(set(missing))[:20]))

output = db.Layout()
output.dbu = layout.dbu
copy = output.create_cell(top.name)
copy.copy_tree(top)
output.write(gds_file)
print("wrote %s: top %s, %d cells" % (gds_file, top.name, output.cells()))
