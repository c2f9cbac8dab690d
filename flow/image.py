# Draws the outlines written by flow/image.tcl into a PNG
import pya

colours = {"die": 0x404040, "keepout": 0xd03030, "channel": 0xe0a000, "macro": 0x3060c0,
           "cell": 0xc8c8c8, "pin": 0x20a020, "supply": 0xf0c860,
           "u_cmd": 0xe41a1c, "u_host": 0x377eb8, "u_seg": 0x4daf4a, "u_dif": 0x984ea3,
           "u_hdr": 0xff7f00, "u_hdg": 0xa65628, "u_ddg": 0xf781bf, "u_conn": 0x1b9e77,
           "u_frm": 0xd95f02, "u_rtx": 0x7570b3, "u_rbuf": 0xe7298a, "u_regs": 0x66a61e,
           "u_mbist": 0xe6ab02, "clock": 0x000000, "mouth": 0x00c0c0, "spare": 0xff00ff,
           "revision": 0x000080}
units = [kind for kind in colours if kind.startswith("u_")] + ["clock", "mouth", "spare", "revision"]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ragwort_dis")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours, 1)}

with open(outlines) as handle:
    for line in handle:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        shape = pya.DBox(x0, y0, x1, y1)
        if kind not in layers:
            kind = "cell"
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                      pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 2.0))
        else:
            top.shapes(layers[kind]).insert(shape)

# Legend beside the die
die = next(iter(top.shapes(layers["die"]).each())).dpath.bbox()
texts = layout.layer(len(colours) + 1, 0)
for row, kind in enumerate(units):
    y = die.top - 40.0 - row * 45.0
    top.shapes(layers[kind]).insert(pya.DBox(die.right + 30.0, y, die.right + 60.0, y + 30.0))
    top.shapes(texts).insert(pya.DText(kind, pya.DTrans(die.right + 70.0, y + 5.0)))
top.shapes(texts).insert(pya.DBox(die.right + 300.0, die.top - 1.0, die.right + 301.0, die.top))

view = pya.LayoutView()
view.set_config("text-font", "1")
view.set_config("default-text-size", "30")
view.set_config("text-color", "#000000")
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
    properties.dither_pattern = 1 if kind in ("die", "keepout", "channel") else 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = f"{len(colours) + 1}/0"
properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1400, 800)
