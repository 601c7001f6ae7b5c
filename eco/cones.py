#!/usr/bin/env python3
"""Finds the cells that a patched synthesis adds to the frozen one, and writes them as an edit list."""
import argparse
import collections
import glob
import itertools
import gzip
import os
import random
import re
import sys

PATTERN_BITS = 8192
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ICG", "fakeram")

Cell = collections.namedtuple("Cell", "name master inputs outputs")


def base_function(master):
    match = re.match(r"([A-Za-z0-9]+?)x\d+(p\d+)?f?_ASAP7", master)
    return match.group(1) if match else master


def register_name(name):
    # Synthesis appends the register's cell kind, which a changed enable can change.
    return name.split("$")[0]


def is_sequential(cell):
    return cell.master.startswith(SEQUENTIAL_PREFIXES)


# LIBERTY
def read_functions(lib_dir):
    """Output pins and their Boolean functions, as Python expressions over the input pins."""
    functions = {}
    paths = glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*"))
    paths += glob.glob(os.path.join(lib_dir, "fakeram_256x128.lib"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            master = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                name, pin_body = pin_match.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"(.*?)\"", pin_body)
                if direction and direction.group(1) == "output":
                    pins[name] = function.group(1) if function else None
            if "rd_out" in body:
                pins.update({"rd_out": None})
            functions[master] = pins
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", expression).strip()


# NETLIST
def read_netlist(path, functions):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[clean(left)] = clean(right)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(.+?);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = [int(x) for x in re.findall(r"\d+", width)]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master not in functions:
            continue
        outputs_of = functions[master]
        inputs = {}
        outputs = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            if not net:
                continue
            side = outputs if pin in outputs_of else inputs
            if net.startswith("{"):
                # A bus pin, most significant bit first
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    side[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                side[pin] = clean(net)
        cells.append(Cell(clean(name), master, inputs, outputs))
    return cells, aliases, ports


def clean(name):
    return name.replace("\\", "").replace(" ", "").strip()


class Design:
    def __init__(self, path, functions):
        self.cells, aliases, self.ports = read_netlist(path, functions)
        resolve = lambda net: resolve_alias(net, aliases)
        self.driver = {}
        for cell in self.cells:
            cell.inputs.update({pin: resolve(net) for pin, net in cell.inputs.items()})
            cell.outputs.update({pin: resolve(net) for pin, net in cell.outputs.items()})
            for pin, net in cell.outputs.items():
                self.driver[net] = (cell, pin)
        self.output_ports = {name: resolve(name) for name, d in self.ports.items() if d == "output"}
        self.registers = {register_name(c.name): c for c in self.cells if is_sequential(c)}
        self.order = topological(self)


def resolve_alias(net, aliases):
    seen = 0
    while net in aliases and seen < 100:
        net = aliases[net]
        seen += 1
    return net


def topological(design):
    users = collections.defaultdict(list)
    pending = {}
    ready = []
    logic = [c for c in design.cells if not is_sequential(c)]
    for cell in logic:
        count = 0
        for net in set(cell.inputs.values()):
            if net in design.driver and not is_sequential(design.driver[net][0]):
                users[net].append(cell)
                count += 1
        pending[cell.name] = count
        if count == 0:
            ready.append(cell)
    order = []
    while ready:
        cell = ready.pop()
        order.append(cell)
        for net in cell.outputs.values():
            for user in users.get(net, []):
                pending[user.name] -= 1
                if pending[user.name] == 0:
                    ready.append(user)
    if len(order) != len(logic):
        sys.exit("cones: a combinational loop stops the ordering")
    return order


# SIMULATION
class Patterns:
    """Random values over PATTERN_BITS patterns, one for each port and register output, the same
    in both designs for a port or for registers that are paired."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}
        self.mask = (1 << PATTERN_BITS) - 1

    # Equal buses are rare under even odds, so most patterns are drawn with odds far from even
    # (the AND of n random words is 1 at odds of 2 to the -n, their OR 0), which makes compares of
    # up to 16 bits come out equal now and then.
    # Flops give only QN, so in the second half of the patterns a register's output is inverted,
    # which lets a register equal a macro output or a port at far odds as well.
    WORDS = (1, 1, 3, -3, 5, -5, 7, -7) * 2

    def leaf(self, key):
        if key not in self.values:
            chunk = PATTERN_BITS // len(self.WORDS)
            value = 0
            for index, words in enumerate(self.WORDS):
                bits = self.random.getrandbits(chunk)
                for _ in range(abs(words) - 1):
                    if words > 0:
                        bits &= self.random.getrandbits(chunk)
                    else:
                        bits |= self.random.getrandbits(chunk)
                if index >= len(self.WORDS) // 2 and key[-1] == "QN":
                    bits ^= (1 << chunk) - 1
                value |= bits << (index * chunk)
            self.values[key] = value
        return self.values[key]


def simulate(design, functions, patterns, names):
    """Values of every net. names maps a register of the design to its key in the patterns."""
    mask = patterns.mask
    values = {}

    def value(net):
        if net in values:
            return values[net]
        if re.fullmatch(r"1'b[01xz]|1'h[01]", net):
            return mask if net.endswith("1") else 0
        if net in design.ports and design.ports[net] == "input":
            return patterns.leaf(("port", net))
        if net in design.driver:
            cell, pin = design.driver[net]
            if is_sequential(cell):
                key = names[register_name(cell.name)]
                if isinstance(key, tuple) and key[0] == "fixed":
                    return key[1]
                return patterns.leaf((key, pin))
        return patterns.leaf(("undriven", id(design), net))

    compiled = {}
    for cell in design.order:
        v = {pin: value(net) for pin, net in cell.inputs.items()}
        for pin, net in cell.outputs.items():
            function = functions[cell.master][pin]
            key = (cell.master, pin)
            if key not in compiled:
                compiled[key] = compile(python_expression(function), key[0], "eval")
            values[net] = eval(compiled[key], {}, {"v": v}) & mask
    return value


# PAIRING
def pair_registers(frozen, patched, functions, patterns, scope):
    """Pairs the registers of the two netlists by their inputs' values. Names are only a first
    guess: synthesis merges equal registers under either name, duplicates some under no name, and
    names the bits of a register array in an order that can change."""
    frozen_names = {name: name for name in frozen.registers}
    patched_names = {name: name for name in patched.registers if name in frozen.registers}
    unpaired_frozen = set(frozen.registers) - set(patched_names.values())
    unpaired_patched = set(patched.registers) - set(patched_names)
    notes = []

    # A register that holds its value reads its own output, so the unpaired ones are set to all
    # zeros, then to all ones, on both sides.
    def input_values(design, names, unpaired, subset):
        keys = {name: () for name in subset}
        for level in (0, patterns.mask):
            trial = dict(names)
            trial.update({name: ("fixed", level) for name in unpaired})
            value = simulate(design, functions, patterns, trial)
            for name in subset:
                cell = design.registers[name]
                keys[name] += tuple(sorted((p, value(n)) for p, n in cell.inputs.items()))
        return {name: (base_function(design.registers[name].master),) + key for name, key in keys.items()}

    # NAMES THAT DISAGREE
    frozen_keys = input_values(frozen, frozen_names, unpaired_frozen, frozen.registers)
    patched_keys = input_values(patched, patched_names, unpaired_patched, patched_names)
    by_name = {}
    for name in list(patched_names):
        if patched_keys[name] != frozen_keys[name]:
            by_name[name] = patched_names.pop(name)
            unpaired_patched.add(name)
            unpaired_frozen.add(name)

    # PAIRING BY INPUTS
    while True:
        inputs = collections.defaultdict(list)
        for name, key in input_values(frozen, frozen_names, unpaired_frozen, unpaired_frozen).items():
            inputs[key].append(name)
        paired = 0
        for name, key in sorted(input_values(patched, patched_names, unpaired_patched, unpaired_patched).items()):
            if len(inputs.get(key, [])) == 1:
                match = inputs.pop(key)[0]
                patched_names[name] = match
                unpaired_frozen.discard(match)
                unpaired_patched.discard(name)
                if match != name:
                    notes.append(f"{name} is {match}: same inputs")
                paired += 1
        if paired == 0:
            break

    # CHANGED REGISTERS
    # What is left keeps its name where both netlists have it: these are the registers whose
    # inputs the patch changes.
    for name in sorted(unpaired_patched):
        if name in unpaired_frozen:
            patched_names[name] = name
            unpaired_frozen.discard(name)
            unpaired_patched.discard(name)

    def bus(name):
        return re.sub(r"\[\d+\]|^_\d+_$", "", name)

    buses = collections.defaultdict(lambda: ([], []))
    for name in unpaired_frozen:
        buses[bus(name)][0].append(name)
    for name in unpaired_patched:
        buses[bus(name)][1].append(name)
    for bus_name, (old, new) in sorted(buses.items()):
        if len(old) == 1 and len(new) == 1:
            patched_names[new[0]] = old[0]
            notes.append(f"{new[0]} is {old[0]}: the only ones left of {bus_name or 'the unnamed registers'}")
        else:
            # Outside the patch's modules, a register left without a pair is one that the two
            # syntheses merge or keep differently (the relocation engine's candidate store keeps
            # one of two equal bits under either chain's name), and the layout keeps its own. No
            # changed cone may read one. Inside, every register must pair.
            for name in old + new:
                if name.startswith(scope):
                    sys.exit(f"cones: {name}, in a module that the patch changes, has no pair in the other netlist")
            for name in new:
                patched_names[name] = ("unpaired", name)
            dead = sum(1 for name in old if not readers_of(frozen, name))
            notes.append(f"{bus_name or 'unnamed'}: {len(old)} frozen registers ({dead} read only by "
                         f"themselves) and {len(new)} patched ones without a pair, outside the patch's modules")
    return patched_names, notes


def readers_of(design, name):
    """Registers (but the register itself), macros and outputs that a register's output reaches."""
    if not hasattr(design, "users"):
        design.users = collections.defaultdict(list)
        for cell in design.cells:
            for net in cell.inputs.values():
                design.users[net].append(cell)
        design.port_nets = set(design.output_ports.values())
    start = design.registers[name]
    found = set()
    stack = list(start.outputs.values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in design.port_nets:
            found.add("port")
        for user in design.users[net]:
            if is_sequential(user):
                if user is not start:
                    found.add(user.name)
            else:
                stack.extend(user.outputs.values())
    return found


# A net that takes one value in all but a few patterns, such as the decode of one register
# address, can equal another such net by chance. The first patched build matched the commit
# decode of the sweep's scan register so, and the sign-off's rtl check found it. Only a net that
# takes each value in at least this many patterns may stand for a frozen net; the cone is
# followed further back past the others.
MIN_EVENTS = 256


def informative(value):
    ones = bin(value).count("1")
    return min(ones, PATTERN_BITS - ones) >= MIN_EVENTS


def is_leaf(design, net):
    """Ports, constants and outputs of registers, macros and tie cells: the same in both designs
    by name."""
    if net not in design.driver:
        return True
    cell, _ = design.driver[net]
    return is_sequential(cell) or cell.master.startswith(("TIEHI", "TIELO"))


def support(design, net, names, memo):
    """The leaves that a net depends on, registers under their frozen names."""
    if net in memo:
        return memo[net]
    if net not in design.driver:
        found = frozenset([("port", net)])
    else:
        cell, pin = design.driver[net]
        if is_sequential(cell):
            found = frozenset([(str(names.get(register_name(cell.name))), pin)])
        else:
            found = frozenset()
            for source in cell.inputs.values():
                found |= support(design, source, names, memo)
    memo[net] = found
    return found


def walk_back(design, value_of, nets, known):
    """Logic cells behind the nets, as far as leaves or nets that known() accepts."""
    cells = {}
    stack = list(nets)
    while stack:
        net = stack.pop()
        if is_leaf(design, net) or known(net):
            continue
        cell, _ = design.driver[net]
        if cell.name in cells:
            continue
        cells[cell.name] = cell
        stack.extend(cell.inputs.values())
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instance prefixes of the modules that the patch changes")
    args = parser.parse_args()

    functions = read_functions(args.lib_dir)
    frozen = Design(args.frozen, functions)
    patched = Design(args.patched, functions)
    patterns = Patterns(1)
    patched_names, notes = pair_registers(frozen, patched, functions, patterns, tuple(args.scope))
    frozen_value = simulate(frozen, functions, patterns, {n: n for n in frozen.registers})
    patched_value = simulate(patched, functions, patterns, patched_names)

    # FROZEN NETS BY VALUE
    # A register, port or gate output is preferred to a buffer's, which the layout may have removed.
    by_value = collections.defaultdict(list)
    for net, (cell, pin) in frozen.driver.items():
        rank = 0 if is_sequential(cell) else (2 if base_function(cell.master) in ("BUF", "INV") else 1)
        by_value[frozen_value(net)].append((rank, cell.name, pin))
    for name, direction in frozen.ports.items():
        if direction == "input":
            by_value[frozen_value(name)].append((0, "port", name))
    for candidates in by_value.values():
        candidates.sort()

    # ENDPOINTS
    changed = []
    outside = []
    for name, cell in sorted(patched.registers.items()):
        if isinstance(patched_names[name], tuple):
            continue
        old = frozen.registers[patched_names[name]]
        if base_function(old.master) != base_function(cell.master):
            sys.exit(f"cones: register {name} changes from {old.master} to {cell.master}")
        for pin, net in sorted(cell.inputs.items()):
            if patched_value(net) != frozen_value(old.inputs.get(pin, "")):
                if name.startswith(tuple(args.scope)) or patched_names[name].startswith(tuple(args.scope)):
                    changed.append((old.name, pin, net))
                else:
                    outside.append(f"{name} {pin}")
    for name, net in sorted(patched.output_ports.items()):
        if patched_value(net) != frozen_value(frozen.output_ports[name]):
            changed.append(("port", name, net))

    # CONE
    # Walk back from each changed input until a net that the frozen design has: the same values,
    # informative ones, and the same leaves. Values alone once matched the core reset with a net
    # that also decodes an AXI address, which differed only in patterns the draw never made.
    sys.setrecursionlimit(100000)
    frozen_memo, patched_memo = {}, {}
    frozen_support_names = {name: name for name in frozen.registers}

    def matches(net):
        value = patched_value(net)
        if not informative(value) or value not in by_value:
            return []
        wanted = support(patched, net, patched_names, patched_memo)
        found = []
        for candidate in by_value[value]:
            rank, name, pin = candidate
            if name == "port":
                if wanted == frozenset([("port", pin)]):
                    found.append(candidate)
                continue
            cell = frozen_cells[name]
            if support(frozen, cell.outputs[pin], frozen_support_names, frozen_memo) == wanted:
                found.append(candidate)
        return found

    frozen_cells = {cell.name: cell for cell in frozen.cells}
    cone = walk_back(patched, patched_value, [net for _, _, net in changed], lambda net: bool(matches(net)))

    # OLD CONES
    # Cells of the frozen cones whose values the patched design no longer has are expected to lose
    # their loads; the database edit finds the ones that do.
    patched_values = {patched_value(net) for net in patched.driver}
    dead = walk_back(frozen, frozen_value,
                     [frozen.registers[register_name(register)].inputs[pin]
                      for register, pin, _ in changed if register != "port"],
                     lambda net: frozen_value(net) in patched_values)

    def reference(net):
        if net in patched.driver and patched.driver[net][0].name in cone:
            return f"new {net}"
        value = patched_value(net)
        candidates = by_value.get(value)
        if is_leaf(patched, net) and net in patched.driver:
            # A register, macro or tie cell output is its own frozen counterpart.
            candidates = [candidate for candidate in candidates or [] if candidate[0] == 0] or (
                [(0, "const", str(1 if value else 0))] if value in (0, patterns.mask) else None)
        else:
            candidates = matches(net)
        if not candidates:
            sys.exit(f"cones: {net} has no value in the frozen design and is not in the cone")
        if candidates[0][1] == "const":
            return f"const {candidates[0][2]}"
        return "frozen " + " ".join(f"{{{name} {pin}}}" for _, name, pin in candidates[:4])

    with open(args.edits, "w") as out:
        out.write("# Generated by eco/cones.py from the frozen and the patched synthesis; do not edit.\n")
        for cell in sorted(cone.values(), key=lambda c: c.name):
            pins = " ".join(f"{{{pin} {{{reference(net)}}}}}" for pin, net in sorted(cell.inputs.items()))
            outs = " ".join(f"{{{pin} {net}}}" for pin, net in sorted(cell.outputs.items()))
            out.write(f"cell {{{cell.name}}} {cell.master} {{{pins}}} {{{outs}}}\n")
        for register, pin, net in changed:
            out.write(f"connect {{{register}}} {pin} {{{reference(net)}}}\n")


    counts = collections.Counter(base_function(c.master) for c in cone.values())
    with open(args.report, "w") as out:
        out.write(f"frozen netlist {len(frozen.cells)} cells, patched {len(patched.cells)} cells\n")
        out.write(f"registers paired under other names: {len(notes)}\n")
        for note in notes:
            out.write(f"  {note}\n")
        out.write(f"register inputs outside the patch's modules that differ in some pattern, taken as unchanged: {len(outside)}\n")
        for item in outside:
            out.write(f"  {item}\n")
        out.write(f"changed register and macro inputs: {len(changed)}\n")
        for register, pin, _ in changed:
            out.write(f"  {register} {pin}\n")
        out.write(f"frozen cone cells whose values the patched design lacks: {len(dead)}\n")
        out.write(f"cone cells: {len(cone)} ("
                  + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())) + ")\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
