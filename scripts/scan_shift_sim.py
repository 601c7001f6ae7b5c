#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Check  # noqa: E402

check = Check("scan_shift_sim")
give_up = check.give_up
run = check.run

SHIFT_PERIOD_NS = 10.0
FLUSH_MARGIN = 64                                   # cycles shifted past the longest chain
SEED = 7

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PASS_CELLS = {                                      # cells a chain may pass through: input, output, inverts
    "BUF": ("A", "Y", False),
    "HB": ("A", "Y", False),
    "INV": ("A", "Y", True),
    "DLL": ("D", "Q", False),
    "DHL": ("D", "Q", False),
}


# NETLIST
def read_netlist(path, top):
    text = re.sub(r"//.*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(rf"^\s*module\s+{top}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        give_up(f"no module {top} in {path}")
    header = re.findall(r"\w+", body.group(1))
    ports = {}
    instances = {}
    aliases = {}
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            for name in re.findall(r"\\\S+|\w+", names):
                if direction in ("input", "output") and name in header:
                    ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
            continue
        assign = re.match(r"assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)$", statement)
        if assign:
            aliases[assign.group(1).strip()] = assign.group(2).strip()
            continue
        instance = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            give_up(f"cannot read statement in {path}: {statement[:120]}")
        cell, name, connections = instance.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections)}
        instances[name.strip()] = (cell, pins)
    if [name for name in header if name not in ports]:
        give_up(f"cannot read the port declarations of {top} in {path}")
    return ports, instances, aliases


# Instance names without Verilog or database escapes.
def plain(name):
    return name.replace("\\", "")


def pass_cell(cell):
    for prefix, pins in PASS_CELLS.items():
        if cell.startswith(prefix):
            return pins
    return None


# CHAIN TRACE
# From each scan input, follow the net through buffers, inverters and lockup latches to the
# next scan flop's SI, and from its QN on, until a scan output is reached.
def trace_chains(ports, instances, aliases, chains):
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            sinks[net].append((name, pin))
    for target, source in aliases.items():
        sinks[source].append((target, "port"))

    def next_stops(net):
        stops, frontier, seen = [], [(net, 0, [])], set()
        while frontier:
            net, inversions, path = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                stops.append(("out", net, inversions, path))
            for name, pin in sinks[net]:
                if pin == "port":
                    frontier.append((name, inversions, path))
                    continue
                cell, pins = instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", name, inversions, path))
                    continue
                through = pass_cell(cell)
                if through and pin == through[0] and through[1] in pins:
                    frontier.append((pins[through[1]], inversions + through[2], path + [cell]))
        return stops

    traced = []
    for chain in range(chains):
        flops, inversions, latches = [], 0, 0
        net = f"scan_in[{chain}]"
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = flops[-1] if flops else net
                reason = "ends" if not stops else f"forks to {[stop[1] for stop in stops][:4]}"
                return None, f"chain {chain} {reason} after {where}"
            kind, name, step_inversions, path = stops[0]
            inversions += step_inversions
            latches += sum(1 for cell in path if cell.startswith(("DLL", "DHL")))
            if kind == "out":
                if name != f"scan_out[{chain}]":
                    return None, f"chain {chain} reaches {name}"
                break
            if name in flops:
                return None, f"chain {chain} loops at {name}"
            flops.append(name)
            inversions += 1
            net = instances[name][1].get("QN")
            if not net:
                return None, f"scan flop {name} has no QN connection"
        traced.append({"flops": flops, "length": len(flops), "inverted": inversions % 2, "latches": latches})
    return traced, None


# The stitching step lists each chain as "chain INDEX FLOPS LOCKUPS POLARITY", followed by
# "INDEX POSITION flop|lockup INSTANCE INVERSIONS" for its elements.
def read_chain_file(path, chains):
    listed = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 5 and fields[4] in ("true", "inverted"):
            listed[int(fields[1])] = {"length": int(fields[2]), "inverted": int(fields[4] == "inverted"), "flops": []}
        elif len(fields) == 5 and fields[2] in ("flop", "lockup") and int(fields[0]) in listed:
            if fields[2] == "flop":
                listed[int(fields[0])]["flops"].append(fields[3])
        else:
            give_up(f"cannot read line of {path}: {line}")
    if sorted(listed) != list(range(chains)):
        give_up(f"{path} lists chains {sorted(listed)}, not 0 to {chains - 1}")
    for chain, entry in listed.items():
        if len(entry["flops"]) != entry["length"]:
            give_up(f"{path} gives chain {chain} {entry['length']} flops but lists {len(entry['flops'])}")
    return [listed[chain] for chain in range(chains)]


# BENCH
# Shift mode: scan_mode and scan_en high, resets released, other inputs low. Each chain gets its
# own random bit stream, applied at the falling edge just after scan_out is sampled, so a chain
# of N flops repeats its input N cycles later.
def write_bench(path, top, ports, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_bench;", ""]
    lines += [f"  logic [{width - 1}:0] {name};" for name, (_, width) in ports.items()]
    lines += [f"  logic [{ports['scan_out'][1] - 1}:0] sampled;", f"  integer seed = {SEED};", "  integer cycle;", ""]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", ""]
    lines.append("  initial begin")
    for name, (direction, _) in ports.items():
        if direction != "input":
            continue
        if name in ("scan_mode", "scan_en", "rst_n", "axi_aresetn"):
            lines.append(f"    {name} = '1;")
        else:
            lines.append(f"    {name} = '0;")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append(f"      #{SHIFT_PERIOD_NS / 2} clk = 1'b1;")
    lines.append(f"      #{SHIFT_PERIOD_NS / 2} clk = 1'b0;")
    lines.append("      sampled = scan_out;")
    lines.append("      scan_in = $random(seed);")
    lines.append("      $display(\"SHIFT %0d %b %b\", cycle, scan_in, sampled);")
    lines.append("    end")
    lines.append("    $display(\"SHIFTED\");")
    lines.append("    $finish;")
    lines += ["  end", "", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


# Finds the delay and polarity at which a chain's output repeats its input over the whole
# window after the delay.
def measure(applied, observed, longest):
    for delay in range(longest + 1):
        window = range(delay, len(observed))
        if any(observed[t] not in "01" for t in window):
            continue
        for inverted in (0, 1):
            if all(int(observed[t]) == applied[t - delay] ^ inverted for t in window):
                return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/stlb/6_final.v")
    parser.add_argument("--chains", default="build/stlb/scan_chains.txt")
    parser.add_argument("--top", default="stlb")
    parser.add_argument("--models", default="build/checks/models")
    parser.add_argument("--work", default="build/checks/scan_shift")
    args = parser.parse_args()

    # INPUTS
    models = [Path(args.models) / name for name in ("cells.v", "clock_gates.v", "fakeram_256x128.v", "physical.v")]
    for path in [args.netlist] + [str(model) for model in models]:
        if not Path(path).exists():
            give_up(f"missing input {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    ports, instances, aliases = read_netlist(args.netlist, args.top)
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            give_up(f"{args.top} has no port {port}")
    chains = ports["scan_in"][1]

    # EXPECTED CHAINS
    traced, broken = trace_chains(ports, instances, aliases, chains)
    if broken:
        print(f"scan_shift_sim: FAIL {broken} in {args.netlist}")
        print("FIGURE scan_chains_passing 0")
        sys.exit(1)
    scan_flops = sum(1 for cell, _ in instances.values() if SCAN_FLOP.match(cell))
    on_chains = sum(chain["length"] for chain in traced)
    expected, source = traced, "the netlist"
    failures = []
    if args.chains and Path(args.chains).is_file():
        expected, source = read_chain_file(args.chains, chains), args.chains
        for chain, (listed, found) in enumerate(zip(expected, traced)):
            if [plain(name) for name in listed["flops"]] != [plain(name) for name in found["flops"]]:
                failures.append(f"chain {chain}: the netlist order differs from {args.chains}")

    # SHIFT
    longest = max(chain["length"] for chain in expected)
    cycles = longest + FLUSH_MARGIN
    bench = work / "scan_bench.sv"
    write_bench(bench, args.top, ports, cycles)
    program = work / "scan_bench.vvp"
    run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_bench", str(bench), args.netlist]
        + [str(model) for model in models], work / "compile.log")
    log = work / "shift.log"
    run(["vvp", "-n", str(program)], log)
    samples = re.findall(r"^SHIFT (\d+) ([01xz]+) ([01xz]+)$", log.read_text(), re.M)
    if len(samples) != cycles or "SHIFTED" not in log.read_text():
        give_up(f"shift simulation ended early, see {log}")

    # COMPARE
    # Bit 0 of each printed vector is the last character.
    for chain, want in enumerate(expected):
        applied = [int(applied_bits[-1 - chain]) for _, applied_bits, _ in samples]
        observed = [observed_bits[-1 - chain] for _, _, observed_bits in samples]
        delay, inverted = measure(applied, observed, longest + FLUSH_MARGIN // 2)
        if delay is None:
            failures.append(f"chain {chain}: scan_out[{chain}] never repeats scan_in[{chain}]")
        elif delay != want["length"] or inverted != want["inverted"]:
            failures.append(f"chain {chain}: length {delay} {'inverted' if inverted else 'true'}, "
                            f"expected {want['length']} {'inverted' if want['inverted'] else 'true'}")
    for line in failures:
        print(f"scan_shift_sim: {line}")

    lengths = [chain["length"] for chain in expected]
    verdict = "FAIL" if failures or on_chains != scan_flops else "PASS"
    if on_chains != scan_flops:
        print(f"scan_shift_sim: {scan_flops - on_chains} scan flops are on no chain")
    passing = chains - len({line.split(":")[0] for line in failures})
    print(f"scan_shift_sim: {verdict} {passing} of {chains} chains shift as {source} gives, "
          f"{on_chains} flops in chains of {min(lengths)} to {max(lengths)}, "
          f"{sum(chain['latches'] for chain in traced)} lockup latches, in {args.netlist}")
    print(f"FIGURE scan_chains_passing {passing}")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        give_up(f"crashed: {error!r}")
