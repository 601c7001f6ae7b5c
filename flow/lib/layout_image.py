import sys

import pya

# Routing layers M2 to M7 and the die area, by GDS layer number, each in a solid colour of
# its own, since the kit's hatching turns to one tint at this scale.
COLOURS = {20: 0x3060c0, 30: 0x30a050, 40: 0xd04040, 50: 0xe09020, 60: 0x8040b0, 70: 0x806040, 235: 0x000000}


def main():
    # The names used here come from klayout's -rd options.
    view = pya.LayoutView()
    view.load_layout(gds_file, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        shown = properties.source_layer in COLOURS and properties.source_datatype == 0
        properties.visible = shown
        if shown:
            properties.fill_color = COLOURS[properties.source_layer]
            properties.frame_color = COLOURS[properties.source_layer]
            properties.dither_pattern = 1 if properties.source_layer == 235 else 0
        view.set_layer_properties(layer, properties)
        layer.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_fit()
    view.save_image(out_file, int(width), int(height))
    return 0


sys.exit(main())
