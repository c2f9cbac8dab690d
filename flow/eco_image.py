# Draws the outlines written by flow/eco_image.tcl and the listed nets'
# routed segments from the DEF, coloured by layer
import re
import pya

colours = {"die": 0x404040, "keepout": 0xd03030, "macro": 0x3060c0, "spare": 0xc0c0c0, "used": 0xff00ff,
           "Metal1": 0x606060, "Metal2": 0x1b9e77, "Metal3": 0xd95f02, "Metal4": 0x7570b3, "Metal5": 0xe6ab02}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ragwort_dis_eco")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours, 1)}

with open(outlines) as handle:
    for line in handle:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                      pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 2.0))
        else:
            top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

# Routed segments of the listed nets, widened so that they show at the die's scale
wanted = set(name.replace("\\", "") for name in nets.split(","))
with open(globals()["def"]) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
section = text[text.index("\nNETS "):text.index("END NETS")]
drawn = 0
for statement in section.split(";"):
    match = re.match(r"\s*-\s+(\S+)", statement)
    if not match or match[1].replace("\\", "") not in wanted:
        continue
    for route in re.finditer(r"(?:ROUTED|NEW)\s+(Metal\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", statement):
        points = []
        x = y = 0
        for px, py in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", route[2]):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append(pya.DPoint(x / units, y / units))
        if len(points) > 1:
            top.shapes(layers[route[1]]).insert(pya.DPath(points, 4.0))
            drawn += 1
print(f"eco_image: {drawn} segments of {len(wanted)} nets")
if not drawn:
    raise SystemExit("eco_image: no routed segment of the listed nets in the DEF")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "ragwort_dis_eco"
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind in ("die", "keepout", "macro") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(350.0, 0.0, 1050.0, 850.0))
view.save_image(picture, 1000, 1214)
