# Merges the routed DEF with the kit's cell and macro layouts into one GDS
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell abstracts from the LEFs give way to the kit's layouts. Vias that the
# DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split(","):
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# The macros' GDS holds empty placeholder cells for their bit kit
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

# Block pins come from the DEF on the pin datatype (2) alone. The decks
# connect and check drawn metal (datatype 0), so the pin shapes are drawn there too.
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
for name, number in metals.items():
    pins = merged.find_layer(number, 2)
    if pins is None:
        continue
    drawn = merged.layer(number, 0)
    region = pya.Region(merged_top.shapes(pins))
    merged_top.shapes(drawn).insert(region)
    print(f"{name}: {region.count()} pin shapes drawn on {number}/0")

merged.write(gds_out)
print(f"written {gds_out}, {errors} errors")
sys.exit(1 if errors else 0)
