#!/usr/bin/env python3
"""Compares the outline and the pins of two LEF abstracts of the block."""
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"compare_abstracts: FAIL no MACRO in {path}")
    body = macro.group(2)
    outline = {key: re.search(rf"^\s*{key} (.*?) ;", body, re.M).group(1)
               for key in ("CLASS", "ORIGIN", "SIZE", "FOREIGN") if re.search(rf"^\s*{key} ", body, re.M)}
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(float(x) for x in line.split()[1:5])))
        direction = re.search(r"DIRECTION (\S+)", pin_body)
        use = re.search(r"USE (\S+)", pin_body)
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    return outline, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_abstracts.py RELEASED.lef NEW.lef")
    old_outline, old_pins = read_abstract(sys.argv[1])
    new_outline, new_pins = read_abstract(sys.argv[2])
    failures = []
    if old_outline != new_outline:
        failures.append(f"outline {new_outline} against {old_outline}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            failures.append(f"pin {name} is missing")
        elif name not in old_pins:
            failures.append(f"pin {name} is new")
        elif old_pins[name] != new_pins[name]:
            failures.append(f"pin {name} differs: {new_pins[name]} against {old_pins[name]}")
    if not old_pins:
        failures.append(f"no pins in {sys.argv[1]}")
    for failure in failures[:20]:
        print(f"compare_abstracts: {failure}")
    if failures:
        print(f"compare_abstracts: FAIL {len(failures)} differences between {sys.argv[2]} and {sys.argv[1]}")
        sys.exit(1)
    print(f"compare_abstracts: PASS outline and {len(new_pins)} pins of {sys.argv[2]} equal {sys.argv[1]}'s")


if __name__ == "__main__":
    main()
