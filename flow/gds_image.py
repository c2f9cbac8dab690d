# Draws the routed GDS: supply and signal metal, with the macros' outlines
import pya

shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 4)}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layers.next()
view.zoom_fit()
view.save_image(picture, 1500, 1000)
