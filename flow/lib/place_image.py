import sys

import pya

from layout_image import draw, way_label


def main(boxes_file, image_file):
    die = None
    macros = []
    cells = []
    pins = []
    with open(boxes_file) as boxes:
        for number, line in enumerate(boxes, 1):
            words = line.split()
            kind = words[0] if words else ""
            if kind == "macro" and len(words) == 6:
                name, corners = words[1], words[2:]
            elif kind in ("die", "cell", "pin") and len(words) == 5:
                corners = words[1:]
            else:
                print(f"place_image: cannot parse line {number} of {boxes_file}: {line.strip()}")
                return 1
            box = pya.DBox(*(int(corner) / 1000 for corner in corners))
            if kind == "die":
                die = box
            elif kind == "macro":
                macros.append((way_label(name), box))
            elif kind == "cell":
                cells.append(box)
            else:
                pins.append(box)
    if die is None or not macros or not cells:
        print(f"place_image: {boxes_file} lacks the die, the macros or the cells")
        return 1

    draw(image_file, 900, 610, die, macros, cells, pins)
    print(f"place_image: {len(macros)} macros, {len(cells)} logic cells, {len(pins)} pins, wrote {image_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
