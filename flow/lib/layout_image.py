import sys

import pya


def main():
    # The names used here come from klayout's -rd options.
    view = pya.LayoutView()
    view.load_layout(gds_file, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(out_file, int(width), int(height))
    return 0


sys.exit(main())
