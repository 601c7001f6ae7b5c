import sys

import pya

LAYERS = {"die": (1, "#808080"), "macro": (2, "#4f81bd"), "cell": (3, "#c0504d")}


def main(boxes_file, image_file):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("stlb")
    indexes = {kind: layout.layer(number, 0) for kind, (number, _) in LAYERS.items()}
    with open(boxes_file) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            box = pya.Box(*map(int, corners))
            if kind == "die":
                # The die is drawn as its edge, so that it hides nothing.
                edge = [box.p1, pya.Point(box.right, box.bottom), box.p2, pya.Point(box.left, box.top), box.p1]
                top.shapes(indexes[kind]).insert(pya.Path(edge, 200))
            else:
                top.shapes(indexes[kind]).insert(box)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    for kind, (number, colour) in LAYERS.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_file, 900, 610)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
