#!/usr/bin/env python3
"""Applies an edit list of eco/cones.py to the frozen synthesis netlist, as eco/apply_cones.tcl does
to the database, and writes the result."""
import argparse
import collections
import re
import sys

from cones import clean, read_functions

CELL = re.compile(r"^  ([A-Za-z_][A-Za-z0-9_]*) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) ?\((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,\n|\n|$)", re.S)


def parse_edits(path):
    cells, connects = [], []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        words = tcl_list(line.strip())
        if words[0] == "cell":
            cells.append((words[1], words[2], [tcl_list(item) for item in tcl_list(words[3])],
                          [tcl_list(item) for item in tcl_list(words[4])]))
        elif words[0] == "connect":
            connects.append((words[1], words[2], words[3]))
        else:
            sys.exit(f"apply_cones_netlist: unknown edit {line.strip()}")
    return cells, connects


def tcl_list(text):
    """Splits one level of a Tcl list with braces."""
    items, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                items.append(current)
                current = None
        elif char == " " and depth == 0:
            if current:
                items.append(current)
            current = ""
        else:
            current = (current or "") + char
    if current:
        items.append(current)
    return [item for item in items if item is not None]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("edits")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.lib_dir)
    text = open(args.frozen).read()
    end = text.rindex("endmodule")
    cells = {}
    for match in CELL.finditer(text, 0, end):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[clean(name)] = [match.start(), match.end(), master, name.strip(), pins]
    if len(cells) < 1000:
        sys.exit(f"apply_cones_netlist: only {len(cells)} cells read from {args.frozen}")

    new_nets = {}

    def reference(ref):
        kind = ref[0] if isinstance(ref, list) else tcl_list(ref)[0]
        words = ref if isinstance(ref, list) else tcl_list(ref)
        if kind == "new":
            if words[1] not in new_nets:
                new_nets[words[1]] = f"{args.prefix}_net_{len(new_nets)}"
            return new_nets[words[1]]
        if kind == "frozen":
            for candidate in words[1:]:
                name, pin = tcl_list(candidate)
                if name == "port":
                    return pin
                if name not in cells:
                    continue
                pins = cells[name][4]
                if pin in pins:
                    return pins[pin]
                bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if bus and pins.get(bus.group(1), "").startswith("{"):
                    # A bus pin, most significant bit first
                    bits = pins[bus.group(1)].strip("{}").split(",")
                    return bits[len(bits) - 1 - int(bus.group(2))].strip()
            sys.exit(f"apply_cones_netlist: no candidate of {ref} in {args.frozen}")
        sys.exit(f"apply_cones_netlist: reference {ref} is not supported")

    # EDITS
    edit_cells, connects = parse_edits(args.edits)
    added = []
    for number, (_, master, inputs, outputs) in enumerate(edit_cells):
        pins = {}
        for pin, net in outputs:
            pins[pin] = reference(["new", net])
        for pin, ref in inputs:
            pins[pin] = reference(ref)
        added.append((master, f"{args.prefix}_cell_{number}", pins))
    for register, pin, ref in connects:
        if register not in cells:
            sys.exit(f"apply_cones_netlist: register {register} is not in {args.frozen}")
        cells[register][4][pin] = reference(ref)

    # DEAD LOGIC
    def loads():
        count = collections.Counter()
        for _, _, master, _, pins in cells.values():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin.split("[")[0] not in outputs:
                    for bit in net.strip("{}").split(","):
                        count[clean(bit)] += 1
        for _, _, pins in added:
            for net in pins.values():
                count[clean(net)] += 1
        return count

    ports = set(clean(name) for name in re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(.+?);", text[:end], re.M))
    removed = []
    while True:
        count = loads()
        dead = []
        for name, (_, _, master, _, pins) in cells.items():
            outputs = functions.get(master, {})
            if not outputs or master.startswith(("DFF", "SDF", "ICG", "fakeram", "TIE")):
                continue
            nets = [clean(net) for pin, net in pins.items() if pin in outputs]
            if nets and all(count[net] == 0 and net.split("[")[0] not in ports for net in nets):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            removed.append(name)
            del cells[name]

    # NETLIST
    # An escaped name ends at a space.
    def spaced(net):
        return net + " " if net.startswith("\\") else net

    def instance(master, name, pins):
        lines = ",\n".join(f"    .{pin}({spaced(net)})" for pin, net in pins.items())
        return f"  {master} {name} (\n{lines}\n  );\n"

    ordered = sorted(cells.values(), key=lambda cell: cell[0])
    head = text[:ordered[0][0]]
    wires = "".join(f"  wire {net};\n" for net in new_nets.values())
    body = "".join(instance(master, name, pins) for _, _, master, name, pins in ordered)
    body += "".join(instance(master, name, pins) for master, name, pins in added)
    tail = text[ordered[-1][1]:]
    with open(args.out, "w") as out:
        out.write(head + wires + body + tail)
    print(f"apply_cones_netlist: {len(added)} cells added, {len(connects)} register inputs connected, "
          f"{len(removed)} cells removed, wrote {args.out}")


if __name__ == "__main__":
    main()
