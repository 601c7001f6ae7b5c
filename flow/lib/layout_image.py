import sys

import pya

# Routing layers M2 to M7 and the die area, by GDS layer number.
SHOWN = {20, 30, 40, 50, 60, 70, 235}


def main():
    # The names used here come from klayout's -rd options.
    view = pya.LayoutView()
    view.load_layout(gds_file, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source_layer in SHOWN and properties.source_datatype == 0
        view.set_layer_properties(layer, properties)
        layer.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(out_file, int(width), int(height))
    return 0


sys.exit(main())
