import re
import sys

import pya

sys.path.insert(0, "flow/lib")
from layout_image import label, way_label

EDIT_COLOUR = 0xd62728            # cells of the new cones
REPAIR_COLOUR = 0xff9f1c          # cells that the ECO sessions added
CELL_COLOUR = 0xd9d9d9
MACRO_COLOUR = 0x9ecae1
TEXT_COLOUR = 0x000000


def main():
    # The file names come from klayout -rd.
    boxes_file, start_netlist, out_file = boxes, start, out
    names = set(re.findall(r"^\s*\S+\s+(\\\S+|\S+)\s*\(", open(start_netlist).read(), re.M))
    names = {name.lstrip("\\") for name in names}
    if len(names) < 1000:
        print(f"eco_image: only {len(names)} instances read from {start_netlist}")
        return 1

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("image")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "macro", "cell", "repair", "edit", "text"), 1)}
    counts = {"cell": 0, "repair": 0, "edit": 0}
    die = None
    for line in open(boxes_file):
        kind, name, *corners = line.split()
        box = pya.DBox(*(int(corner) / 1000 for corner in corners))
        if kind == "die":
            die = box
            top.shapes(layers["die"]).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                                        pya.DPoint(box.left, box.top), box.p1], 0.6))
        elif kind == "macro":
            top.shapes(layers["macro"]).insert(box)
            label(top.shapes(layers["text"]), way_label(name), 3.6, box.center().x, box.center().y, True)
        else:
            name = name.replace("\\", "")
            kind = "edit" if name.startswith("eco1_") else ("cell" if name in names else "repair")
            counts[kind] += 1
            top.shapes(layers[kind]).insert(box.enlarged(0.4, 0.4) if kind != "cell" else box)
    if die is None or counts["edit"] == 0:
        print(f"eco_image: no die or no new cell in {boxes_file}")
        return 1

    key_y = 44.0
    x = die.left + 2.0
    for kind, text in (("edit", f"new cones ({counts['edit']} cells)"), ("repair", f"added by the ECO sessions ({counts['repair']})")):
        top.shapes(layers[kind]).insert(pya.DBox(x, key_y, x + 4.0, key_y + 3.4))
        label(top.shapes(layers["text"]), text, 3.6, x + 5.0, key_y)
        x += 90.0

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, colour in (("die", TEXT_COLOUR), ("cell", CELL_COLOUR), ("macro", MACRO_COLOUR),
                         ("repair", REPAIR_COLOUR), ("edit", EDIT_COLOUR), ("text", TEXT_COLOUR)):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(pya.DBox(die.left - 2.0, key_y - 3.0, die.right + 2.0, die.top + 2.0))
    view.save_image_with_options(out_file, 1000, 560, 0, 2, 0, pya.DBox(), False)
    print(f"eco_image: {counts['edit']} cells of the new cones, {counts['repair']} added by the ECO sessions, "
          f"{counts['cell']} released cells, wrote {out_file}")
    return 0


sys.exit(main())
