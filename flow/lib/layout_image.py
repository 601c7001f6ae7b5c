import os
import re
import sys

import pya

TILE_UM = 3.24                                  # twelve placement rows
DENSITY_STEPS = [0.10, 0.30, 0.50, 0.70, 0.85]
DENSITY_COLOURS = [0xfbe3cf, 0xf5b88f, 0xe8865a, 0xcc5a3a, 0x9c3424]
MACRO_COLOUR = 0x4f81bd
DIE_COLOUR = 0x404040
TEXT_COLOUR = 0x202020
PHYSICAL_ONLY = re.compile(r"(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"layout_image: {message}")
    sys.exit(1)


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read the {what} {path}")
    return path


def way_label(name):
    way = re.search(r"g_way\\?\[(\d+)\\?\]", name)
    return f"way {way.group(1)}" if way else name


# DRAWING

def label(shapes, text, size, x, y, centre=False):
    region = pya.TextGenerator.default_generator().text(text, 0.001, size)
    box = region.bbox()
    shift = pya.Vector(-box.center().x, -box.center().y) if centre else pya.Vector(-box.left, -box.bottom)
    shapes.insert(region.moved(shift + pya.Vector(round(x * 1000), round(y * 1000))))


def pin_mark(die, pin, length):
    # A tick outside the die edge, since a pin is narrower than a pixel.
    centre = pin.center()
    if centre.x - die.left < 1.0:
        return pya.DBox(die.left - length, centre.y - 0.3, die.left, centre.y + 0.3)
    if die.right - centre.x < 1.0:
        return pya.DBox(die.right, centre.y - 0.3, die.right + length, centre.y + 0.3)
    if centre.y - die.bottom < 1.0:
        return pya.DBox(centre.x - 0.3, die.bottom - length, centre.x + 0.3, die.bottom)
    if die.top - centre.y < 1.0:
        return pya.DBox(centre.x - 0.3, die.top, centre.x + 0.3, die.top + length)
    return None


# Macros come as (label, box) and the rest as boxes, in um. No wires are drawn, because every
# routing layer covers the block at this size and would show as one tint.
def draw(out_file, width, height, die, macros, cells, pins):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("image")
    density_layers = [layout.layer(10 + level, 0) for level in range(len(DENSITY_STEPS))]
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    label_layer = layout.layer(4, 0)

    # CELL DENSITY
    # The area beneath a macro does not count, so the tiles along the channels are not too light.
    columns = int(die.width() / TILE_UM) + 1
    rows = int(die.height() / TILE_UM) + 1
    area = [[0.0] * columns for _ in range(rows)]
    for cell in cells:
        x = min(max(int((cell.center().x - die.left) / TILE_UM), 0), columns - 1)
        y = min(max(int((cell.center().y - die.bottom) / TILE_UM), 0), rows - 1)
        area[y][x] += cell.area()
    for y in range(rows):
        for x in range(columns):
            left, bottom = die.left + x * TILE_UM, die.bottom + y * TILE_UM
            tile = pya.DBox(left, bottom, left + TILE_UM, bottom + TILE_UM) & die
            free = tile.area() - sum((tile & box).area() for _, box in macros)
            if free < 0.1 * tile.area():
                continue
            level = sum(1 for step in DENSITY_STEPS if area[y][x] / free >= step) - 1
            if level >= 0:
                top.shapes(density_layers[level]).insert(tile)

    # MACROS
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        label(top.shapes(label_layer), name, 3.6, box.center().x, box.center().y, True)

    # DIE AND PINS
    corners = [die.p1, pya.DPoint(die.right, die.bottom), die.p2, pya.DPoint(die.left, die.top), die.p1]
    top.shapes(die_layer).insert(pya.DPath(corners, 0.6))
    for pin in pins:
        mark = pin_mark(die, pin, 2.5)
        if mark is not None:
            top.shapes(die_layer).insert(mark)

    # KEY AND SCALE
    key_y = die.bottom - 14.0
    x = die.left
    label(top.shapes(text_layer), f"logic cell area per {TILE_UM} um tile:", 3.6, x, key_y)
    x += 78.0
    for level, step in enumerate(DENSITY_STEPS):
        top.shapes(density_layers[level]).insert(pya.DBox(x, key_y, x + 4.0, key_y + 3.4))
        label(top.shapes(text_layer), f"{round(step * 100)}%", 3.6, x + 5.0, key_y)
        x += 17.0
    x += 6.0
    top.shapes(macro_layer).insert(pya.DBox(x, key_y, x + 4.0, key_y + 3.4))
    label(top.shapes(text_layer), "SRAM", 3.6, x + 5.0, key_y)
    bar = 50.0
    x = die.right - bar
    top.shapes(text_layer).insert(pya.DBox(x, key_y, die.right, key_y + 0.8))
    top.shapes(text_layer).insert(pya.DBox(x, key_y, x + 0.6, key_y + 2.4))
    top.shapes(text_layer).insert(pya.DBox(die.right - 0.6, key_y, die.right, key_y + 2.4))
    label(top.shapes(text_layer), f"{round(bar)} um", 3.6, x - 13.0, key_y)

    # PICTURE
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    colours = [(f"{10 + level}/0", colour) for level, colour in enumerate(DENSITY_COLOURS)]
    colours += [("2/0", MACRO_COLOUR), ("1/0", DIE_COLOUR), ("3/0", TEXT_COLOUR), ("4/0", 0xffffff)]
    for source, colour in colours:
        properties = pya.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    margin = 4.0
    view.zoom_box(pya.DBox(die.left - margin, key_y - margin, die.right + margin, die.top + margin))
    view.save_image_with_options(out_file, width, height, 0, 2, 0, pya.DBox(), False)
    if not os.path.isfile(out_file) or os.path.getsize(out_file) == 0:
        fail(f"no picture written to {out_file}")


# INPUTS

def macro_size(lef_file, master):
    inside = False
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    fail(f"no SIZE for {master} in {lef_file}")


def read_macros(def_file, lef_dir, die):
    # Only the die and the placement of the SRAMs are taken from the DEF. The GDS holds no
    # layout for the SRAMs, and their instance names give the way numbers.
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    units = None
    macros = []
    sizes = {}
    in_components = False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                # A DEF of another run would put the macros in the wrong place.
                numbers = [int(word) / units for word in line.split() if re.fullmatch(r"-?\d+", word)]
                outline = pya.DBox()
                for x, y in zip(numbers[0::2], numbers[1::2]):
                    outline += pya.DPoint(x, y)
                if outline != die:
                    fail(f"the die in {def_file} ({outline}) is not the one in the GDS ({die})")
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "fakeram" in line:
                match = pattern.match(line)
                if match is None:
                    fail(f"cannot parse the component line: {line.strip()}")
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sizes[master] = macro_size(readable(os.path.join(lef_dir, f"{master}.lef"), "LEF"), master)
                macro_width, macro_height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    macro_width, macro_height = macro_height, macro_width
                left, bottom = int(x) / units, int(y) / units
                macros.append((way_label(name), pya.DBox(left, bottom, left + macro_width, bottom + macro_height)))
    if units is None or not in_components:
        fail(f"{def_file} has no UNITS or COMPONENTS section")
    return macros


def main():
    # The names used here come from klayout's -rd options. The DEF is the one written beside
    # the GDS, and the SRAM LEF is found in the kit that holds the layer properties.
    readable(gds_file, "GDS")
    def_file = readable(os.path.join(os.path.dirname(gds_file), "6_final.def"), "DEF beside the GDS")
    lef_dir = os.path.join(os.path.dirname(os.path.dirname(readable(layer_properties, "layer properties"))), "lef")

    source = pya.Layout()
    source.read(gds_file)
    top = source.top_cell()
    if top is None:
        fail(f"{gds_file} has no top cell")
    die_layer = source.find_layer(235, 0)
    die = top.dbbox_per_layer(die_layer) if die_layer is not None else pya.DBox()
    if die.empty():
        fail(f"{gds_file} has no die area (235/0)")
    macros = read_macros(def_file, lef_dir, die)
    if not macros:
        fail(f"no fakeram macros in {def_file}")

    # Fillers and tap cells are left out of the cell area.
    logic = set()
    for cell in source.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(("VIA", "fakeram")) \
                and not PHYSICAL_ONLY.match(cell.name):
            logic.add(cell.cell_index())
    cells = [instance.dbbox() for instance in top.each_inst() if instance.cell_index in logic]
    if not cells:
        fail(f"no standard cells in {gds_file}")

    # The M9 straps are pins of the top cell as well and are left out by their length.
    pins = []
    for layer_index in source.layer_indexes():
        if source.get_info(layer_index).datatype == 251:
            for shape in top.shapes(layer_index).each():
                if max(shape.dbbox().width(), shape.dbbox().height()) < 10.0:
                    pins.append(shape.dbbox())

    draw(out_file, int(width), int(height), die, macros, cells, pins)
    print(f"layout_image: {len(macros)} macros, {len(cells)} logic cells, {len(pins)} pins, wrote {out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
