# Tillite-MVR GDS: the routed DEF with the kit's cell and SRAM layouts
# Run as: klayout -zz -r flow/stream.py -rd def_file=... -rd gds_file=... -rd top=...
#   -rd technology_file=LYT -rd layer_map=MAP -rd lefs="..." -rd layouts="..."
import sys

import pya

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
# LEFs by absolute path, since the technology's own list counts from the DEF's folder
# and a GDS streamed elsewhere would otherwise lose its vias with only a warning.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"{def_file} has no cell {top}")

# Cells take their layouts from the kit, vias and fill stay as the DEF drew them
placed = []
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
        placed.append(cell.name)
for path in layouts.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(top_cell)

# Some of the SRAMs' own subcells are empty in the kit too, so only placed cells count.
errors = 0
for name in placed:
    if streamed.cell(name).is_empty():
        print(f"[ERROR] {name} has no layout")
        errors += 1

# Every port needs its label on the pin purpose for LVS
labels = 0
for layer in streamed.layer_indexes():
    if streamed.get_info(layer).datatype == 25:
        labels += streamed.top_cell().shapes(layer).size()
print(f"[INFO] {labels} pin labels in {top}")
if labels == 0:
    errors += 1

if errors:
    sys.exit(f"{errors} errors, {gds_file} not written")
streamed.write(gds_file)
print(f"[INFO] wrote {gds_file}")
