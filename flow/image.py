# Draws the outlines written by flow/image.tcl into a PNG
import pya

colours = {"die": 0x404040, "keepout": 0xd03030, "macro": 0x3060c0,
           "cell": 0x909090, "pin": 0x20a020, "supply": 0xf0c860}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ragwort_dis")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours, 1)}

with open(outlines) as handle:
    for line in handle:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        shape = pya.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                      pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 2.0))
        else:
            top.shapes(layers[kind]).insert(shape)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "ragwort_dis"
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind in ("macro", "cell", "pin", "supply") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 800)
