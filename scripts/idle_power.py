#!/usr/bin/env python3
import argparse
import gzip
import json
import mmap
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Check  # noqa: E402

check = Check("idle_power")
give_up = check.give_up
run = check.run

LIMIT_PCT = 15.0
ANNOTATED_MIN_PCT = 95.0                            # as the sign-off power check asks
UNKNOWN_MAX_PCT = 1.0                               # value changes to or from X in a window
COMPARE_FROM_NS = 100.0                             # after the bench's power-on resets
SEED = 7                                            # initial values of the RTL run
CLOCKS = ("clk", "tap_tck")
IGNORED_OUTPUTS = ("scan_out",)                     # flop outputs in the netlist, tied in the RTL
CONTROL = re.compile(r"(valid|ready)$")
SCOPE = "idle_power_replay/dut"
CHUNK = 1 << 26
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def top_ports(verilog, top):
    text = Path(verilog).read_text()
    body = re.search(rf"^module\s+\\?{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        give_up(f"no module {top} in {verilog}")
    header = re.findall(r"\w+", body.group(1))
    declared = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body.group(2), re.M):
        declared.setdefault(name, (direction, int(msb) - int(lsb) + 1 if msb else 1))
    if sorted(declared) != sorted(header):
        give_up(f"cannot read the port declarations of {top} in {verilog}")
    inputs = [(name, declared[name][1]) for name in header if declared[name][0] == "input"]
    outputs = [(name, declared[name][1]) for name in header if declared[name][0] == "output"]
    for clock in CLOCKS:
        if (clock, 1) not in inputs:
            give_up(f"{top} has no clock input {clock}")
    return inputs, outputs


# Each port gets a slice of one vector, the first port at the top.
def slices(ports):
    low = sum(width for _, width in ports)
    places = {}
    for name, width in ports:
        low -= width
        places[name] = (low + width - 1, low)
    return places


def mask(ports, keep):
    value = 0
    for name, (high, low) in slices(ports).items():
        if keep(name):
            value |= ((1 << (high - low + 1)) - 1) << low
    return f"{sum(width for _, width in ports)}'h{value:x}"


# CELL MODELS
# Each output is one continuous assignment of its Liberty function, and each flop or latch one
# register, so that the trace holds the cell pins and little else, and Icarus runs faster than
# on the models that Yosys writes. Clock gates keep their latch model from check-models.
def liberty_expression(text, state):
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    # Liberty order: inversion, then XOR, then AND (also written as a space), then OR
    def factor():
        item = take()
        if item == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif item == "!":
            value = f"(~{factor()})"
        elif item in ("0", "1"):
            value = f"1'b{item}"
        elif item and re.match(r"[A-Za-z_]", item):
            value = state.get(item, item)
        else:
            raise ValueError(f"cannot read function {text}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = f"({value} ^ {factor()})"
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if position != len(items):
        raise ValueError(f"cannot read function {text}")
    return result


def read_liberty(path):
    cells = {}
    depth = 0
    cell = group = None
    cell_depth = 0
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            header = re.match(r"\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", line)
            if header and header.group(1) == "cell" and depth == 1:
                name = header.group(2).strip().strip('"')
                cell = cells[name] = {"name": name, "pins": {}, "state": None, "table": False}
                cell_depth = depth + 1
            elif header and cell and depth == cell_depth:
                kind, name = header.group(1), header.group(2).strip().strip('"')
                if kind == "pin":
                    group = cell["pins"].setdefault(name, {})
                elif kind == "statetable":
                    cell["table"] = True
                    group = {}
                else:
                    group = cell["state"] = {"kind": kind, "names": [part.strip() for part in name.split(",")]}
            elif group is not None and depth == cell_depth + 1:
                attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute:
                    group.setdefault(attribute.group(1), attribute.group(2).strip())
            depth += line.count("{") - line.count("}")
            if cell and depth < cell_depth:
                cell = None
            if group is not None and (cell is None or depth <= cell_depth):
                group = None
    return cells


def cell_model(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output" and "function" in pin]
    if cell["table"] or not outputs:
        return None
    lines = [f"module {cell['name']} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    state = cell["state"]
    if not state:
        lines += [f"  output {name};" for name in outputs]
        lines += [f"  assign {name} = {liberty_expression(pins[name]['function'], {})};" for name in outputs]
        return "\n".join(lines + ["endmodule"])

    first, second = state["names"]
    direct = [name for name in outputs if pins[name]["function"].strip("() ") == first]
    register = direct[0] if direct else "state_q"
    names = {first: register, second: f"(~{register})"}
    lines += [f"  output reg {name};" if name == register else f"  output {name};" for name in outputs]
    if register not in outputs:
        lines.append(f"  reg {register};")
    clear = liberty_expression(state["clear"], names) if "clear" in state else None
    preset = liberty_expression(state["preset"], names) if "preset" in state else None
    if state["kind"] == "ff":
        events = [liberty_expression(state["clocked_on"], names)] + [signal for signal in (clear, preset) if signal]
        lines.append(f"  always @({' or '.join(f'posedge {signal}' for signal in events)})")
        operator = "<="
        update = f"{register} <= {liberty_expression(state['next_state'], names)};"
    else:
        lines.append("  always @*")
        operator = "="
        update = (f"if ({liberty_expression(state['enable'], names)}) "
                  f"{register} = {liberty_expression(state['data_in'], names)};")
    branches = [(clear, f"{register} {operator} 1'b0;"), (preset, f"{register} {operator} 1'b1;")]
    branches = [(condition, action) for condition, action in branches if condition]
    for index, (condition, action) in enumerate(branches):
        lines.append(f"    {'else ' if index else ''}if ({condition}) {action}")
    lines.append(f"    {'else ' if branches else ''}{update}")
    for name in outputs:
        if name != register:
            lines.append(f"  assign {name} = {liberty_expression(pins[name]['function'], names)};")
    return "\n".join(lines + ["endmodule"])


# The kit's SRAM model drives X whenever the macro is not enabled and starts with X in every
# word, and X toggles would count as activity. Here the output holds, and the words and the
# output start from fixed random values, as Verilator starts the RTL run.
SRAM_MODEL = """module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];
  integer word;

  initial begin
    for (word = 0; word < 256; word = word + 1) mem[word] = {$random, $random, $random, $random};
    rd_out = {$random, $random, $random, $random};
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule
"""


def write_models(args, libs, work):
    kept = [Path(args.models) / name for name in ("clock_gates.v", "physical.v")]
    for path in kept:
        if not path.exists():
            give_up(f"missing input {path}")
    defined = set()
    for path in kept:
        defined |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    models = []
    for lib in libs:
        for name, cell in read_liberty(lib).items():
            model = cell_model(cell) if name not in defined else None
            if model:
                models.append(model)
                defined.add(name)
    if not models:
        give_up("no cell functions found in TT_LIBS")
    cells = work / "power_cells.v"
    cells.write_text("\n".join(models) + "\n")
    sram = work / "power_fakeram_256x128.v"
    sram.write_text(SRAM_MODEL)
    return [cells, sram] + kept


# WORKLOAD ON THE RTL
# Verilator stops with an internal fault when it traces the routed netlist, and Icarus cannot
# compile the bench. The bench therefore runs on the RTL in Verilator, every DUT port is
# recorded, and Icarus drives the routed netlist with the recorded inputs and compares its
# outputs with the recorded ones. Times are in ps from $time, because Verilator truncates
# $realtime to whole ns inside $rtoi.
RECORDER = """`timescale 1ps/1ps
module idle_power_record;
  stlb_tb bench ();

  integer stimulus_file;
  integer response_file;
  wire [{input_width}:0] stimulus = {{{inputs}}};
  wire [{output_width}:0] response = {{{outputs}}};

  initial begin
    stimulus_file = $fopen("{stimulus}", "w");
    response_file = $fopen("{response}", "w");
    #0;
    $fwrite(stimulus_file, "%0d %h\\n", $time, stimulus);
  end

  always @(stimulus) begin
    $fwrite(stimulus_file, "%0d %h\\n", $time, stimulus);
  end

  always @(posedge bench.clk) begin
    $fwrite(response_file, "%0d %h\\n", $time, response);
  end

  final begin
    $fclose(stimulus_file);
    $fclose(response_file);
  end
endmodule
"""


def record(args, work, inputs, outputs):
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    models = [str(Path(args.models) / name) for name in ("clock_gates.v", "fakeram_256x128.v")]
    sources = models + design["files"] + bench["files"]
    for path in sources:
        if not Path(path).exists():
            give_up(f"missing input {path}")
    stimulus = work / "stimulus.txt"
    response = work / "response.txt"
    wrapper = work / "idle_power_record.sv"
    wrapper.write_text(RECORDER.format(
        input_width=sum(width for _, width in inputs) - 1, output_width=sum(width for _, width in outputs) - 1,
        inputs=", ".join(f"bench.{name}" for name, _ in inputs),
        outputs=", ".join(f"bench.{name}" for name, _ in outputs),
        stimulus=stimulus.resolve(), response=response.resolve()))
    includes = [f"-I{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]

    # The bench runs in a second, so its C++ is compiled without optimization to save minutes.
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-initial", "unique", "--x-assign", "unique", "--timescale", bench.get("timescale", "1ns/1ps"),
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--top-module", "idle_power_record", "-Mdir", str(work / "record"), "-o", "workload"]
        + includes + sources + [str(wrapper)], work / "record.build.log")
    text = run([str(work / "record" / "workload"), "+verilator+rand+reset+2", f"+verilator+seed+{SEED}", "+test=workload"],
               work / "record.log")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL", text):
        give_up(f"the workload run does not pass on the RTL, see {work / 'record.log'}")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([\d.]+)$", text, re.M)}
    for first, last in WINDOWS.values():
        if first not in figures or last not in figures:
            give_up(f"the workload run prints no FIGURE {first} or {last}")
    return figures, stimulus, response


# STIMULUS FOR THE NETLIST
# Values recorded in one time step are merged. A data input that changes with a clock edge
# is applied 1 ps after the edge, so that it cannot race the edge in the netlist, as the
# bench's nonblocking assignments ensure on the RTL.
def write_events(stimulus, events, inputs):
    places = slices(inputs)
    clocks = 0
    for name in CLOCKS:
        clocks |= 1 << places[name][0]
    steps = {}
    for line in stimulus.read_text().splitlines():
        at, value = line.split()
        if re.search(r"[^0-9a-f]", value):
            give_up(f"unknown value at an input at {at} ps in {stimulus}")
        steps[int(at)] = int(value, 16)
    if 0 not in steps:
        give_up(f"no input values at time 0 in {stimulus}")

    applied = steps[0]
    changes = {0: applied}
    for at in sorted(steps)[1:]:
        value = steps[at]
        if (value ^ applied) & clocks:
            applied = (applied & ~clocks) | (value & clocks)
            changes[at] = applied
        if value != applied:
            applied = value
            changes[at + 1] = applied
    digits = (sum(width for _, width in inputs) + 3) // 4
    with open(events, "w") as out:
        for at in sorted(changes):
            out.write(f"{at} {changes[at]:0{digits}x}\n")
    return len(changes)


# GATE-LEVEL SIMULATION
REPLAY = """`timescale 1ps/1ps
module idle_power_replay;
  reg [{input_width}:0] stimulus;
  wire [{output_width}:0] response;

  {top} dut (
{connections}
  );

  // STIMULUS
  integer events;
  reg [63:0] event_at;
  reg [{input_width}:0] event_value;

  initial begin
    events = $fopen("{events}", "r");
    while ($fscanf(events, "%d %h\\n", event_at, event_value) == 2) begin
      #(event_at - $time);
      stimulus = event_value;
    end
  end

  // OUTPUTS AGAINST THE RTL
  // A known bit that differs is a mismatch, and so is an unknown valid or ready in a window.
  integer expected;
  reg [63:0] expected_at;
  reg [{output_width}:0] expected_value;
  integer compared = 0;
  integer mismatches = 0;
  integer misaligned = 0;
  reg [63:0] first_mismatch = 0;

  initial expected = $fopen("{response}", "r");

  always @(posedge stimulus[{clock_bit}]) begin
    if ($fscanf(expected, "%d %h\\n", expected_at, expected_value) != 2 || expected_at != $time) begin
      misaligned = misaligned + 1;
    end else if ($time >= {compare_from}) begin
      compared = compared + 1;
      if (|((response ^ expected_value) & {compare_mask}) === 1'b1
          || ($time >= {load_from} && ^(response & {control_mask}) === 1'bx)) begin
        if (mismatches == 0) first_mismatch = $time;
        mismatches = mismatches + 1;
      end
    end
  end

  // WINDOWS
  initial begin
    #({load_from});
    $dumpfile("{trace}");
    $dumpvars(2, dut);
    #({load_length});
    $dumpoff;
    #({idle_from} - {load_from} - {load_length});
    $dumpon;
    #({idle_length});
    $display("REPLAY compared %0d mismatches %0d first %0d misaligned %0d", compared, mismatches, first_mismatch,
             misaligned);
    $finish;
  end
endmodule
"""


def replay(args, work, models, inputs, outputs, events, response, windows):
    connections = [f"    .{name}(stimulus[{high}:{low}])" for name, (high, low) in slices(inputs).items()]
    connections += [f"    .{name}(response[{high}:{low}])" for name, (high, low) in slices(outputs).items()]
    trace = work / "windows.vcd"
    bench = work / "idle_power_replay.v"
    (load_from, load_to), (idle_from, idle_to) = windows["load"], windows["idle"]
    bench.write_text(REPLAY.format(
        input_width=sum(width for _, width in inputs) - 1, output_width=sum(width for _, width in outputs) - 1,
        top=args.top, connections=",\n".join(connections), events=events.resolve(), response=response.resolve(),
        clock_bit=slices(inputs)["clk"][0], compare_from=round(COMPARE_FROM_NS * 1000),
        compare_mask=mask(outputs, lambda name: name not in IGNORED_OUTPUTS),
        control_mask=mask(outputs, CONTROL.search), trace=trace.resolve(),
        load_from=load_from, load_length=load_to - load_from, idle_from=idle_from, idle_length=idle_to - idle_from))

    program = work / "replay.vvp"
    run(["iverilog", "-g2012", "-o", str(program), "-s", "idle_power_replay", str(bench), args.netlist]
        + [str(model) for model in models], work / "replay.build.log")
    text = run(["vvp", "-n", str(program)], work / "replay.log")
    result = re.search(r"^REPLAY compared (\d+) mismatches (\d+) first (\d+) misaligned (\d+)$", text, re.M)
    if not result:
        give_up(f"the replay did not finish, see {work / 'replay.log'}")
    compared, mismatches, first, misaligned = (int(value) for value in result.groups())
    if compared == 0 or misaligned:
        give_up(f"the replay compared {compared} core cycles and lost step with the RTL {misaligned} times")
    if mismatches:
        give_up(f"the outputs of {args.netlist} differ from the RTL's in {mismatches} of {compared} core cycles, "
                f"first at {first} ps")
    return split_trace(trace, windows), compared


# One trace holds both windows, and each window gets a file of its own. Icarus writes the
# values at $dumpon in a $dumpon block, which becomes the $dumpvars block of the idle window.
def split_trace(trace, windows):
    with open(trace, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as text:
        body_at = text.find(b"$enddefinitions")
        off_at = text.find(b"$dumpoff", max(body_at, 0))
        on_at = text.find(b"$dumpon", max(off_at, 0))
        if min(body_at, off_at, on_at) < 0:
            give_up(f"cannot find the windows in {trace}")
        body_at = text.find(b"\n", body_at) + 1
        idle_time_at = text.rfind(b"\n#", off_at, on_at) + 1
        parts = {"load": [(body_at, off_at)],
                 "idle": [(idle_time_at, on_at), b"$dumpvars", (on_at + len(b"$dumpon"), len(text))]}
        traces = {}
        for window, pieces in parts.items():
            path = trace.with_name(f"{window}.vcd")
            with open(path, "wb") as out:
                out.write(text[:body_at])
                for piece in pieces:
                    if isinstance(piece, bytes):
                        out.write(piece)
                        continue
                    for position in range(piece[0], piece[1], CHUNK):
                        out.write(text[position:min(piece[1], position + CHUNK)])
                last = text.rfind(b"\n#", 0, pieces[-1][1]) + 2
                if text[last:text.find(b"\n", last)] != str(windows[window][1]).encode():
                    out.write(f"\n#{windows[window][1]}\n".encode())
            traces[window] = path
    return traces


# Value changes after the opening $dumpvars block, and those to X or Z.
def count_changes(trace):
    with open(trace, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as text:
        opening = text.find(b"$dumpvars")
        position = text.find(b"$end", opening) + 4 if opening >= 0 else -1
        if position < 4:
            give_up(f"no $dumpvars block in {trace}")
        changes = unknown = 0
        while position < len(text):
            limit = min(len(text), position + CHUNK)
            if limit < len(text):
                limit = text.rfind(b"\n", position, limit) + 1
            chunk = text[position:limit]
            changes += sum(chunk.count(b"\n" + value) for value in (b"0", b"1", b"x", b"z", b"b"))
            unknown += chunk.count(b"\nx") + chunk.count(b"\nz") + len(re.findall(rb"\nb[01]*[xz]", chunk))
            position = limit
    return changes, unknown


# POWER
# Macros and pads are taken out of the total, because the target counts standard cells only.
def cell_power(args, work, window, trace, libs):
    report = work / f"{window}.power.rpt"
    environment = dict(os.environ, POWER_DESIGN=args.database, POWER_VCD=str(trace), POWER_SCOPE=args.scope,
                       POWER_TOP=args.top, POWER_REPORT=str(report), TT_LIBS=" ".join(libs))
    text = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                str(Path(__file__).with_name("idle_power.tcl"))], work / f"{window}.power.log", environment)
    section = re.search(r"^ANNOTATION BEGIN$(.*?)^ANNOTATION END$", text, re.S | re.M)
    lines = section.group(1) if section else ""
    sources = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)$", lines, re.M)}
    if "unannotated" not in sources or sum(sources.values()) == 0:
        give_up(f"no activity annotation report in {work / f'{window}.power.log'}")
    share = 100.0 * sources.get("vcd", 0) / sum(sources.values())
    groups = {}
    for name, total in re.findall(r"^(Total|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)", report.read_text(), re.M):
        groups[name] = float(total)
    if set(groups) != {"Total", "Macro", "Pad"}:
        give_up(f"cannot read {report}")
    parasitics = re.search(r"^PARASITICS (.*)$", text, re.M)
    if not parasitics:
        give_up(f"no parasitics line in {work / f'{window}.power.log'}")
    return groups["Total"] - groups["Macro"] - groups["Pad"], share, parasitics.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", default="build/stlb/6_final.v")
    parser.add_argument("--database", help="design for power, by default the netlist with the SPEF beside it")
    parser.add_argument("--top", default="stlb")
    parser.add_argument("--load-vcd", help="activity of the load window, in place of a simulation")
    parser.add_argument("--idle-vcd", help="activity of the idle window, in place of a simulation")
    parser.add_argument("--scope", default=SCOPE)
    parser.add_argument("--load-ns", type=float, default=3000.0, help="traced part of the bench's load window")
    parser.add_argument("--idle-ns", type=float, default=2000.0, help="traced part of the bench's idle window")
    parser.add_argument("--models", default="build/checks/models")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    args.database = args.database or args.netlist
    libs = os.environ.get("TT_LIBS", "").split()
    if not libs:
        give_up("TT_LIBS names no Liberty files")
    for path in libs + [args.database]:
        if not Path(path).exists():
            give_up(f"missing input {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # ACTIVITY
    if args.load_vcd and args.idle_vcd:
        traces = {"load": Path(args.load_vcd), "idle": Path(args.idle_vcd)}
        lengths = {"load": "as given", "idle": "as given"}
        source = f"the given traces {args.load_vcd} and {args.idle_vcd}"
    else:
        if not Path(args.netlist).exists():
            give_up(f"missing input {args.netlist}")
        inputs, outputs = top_ports(args.netlist, args.top)
        models = write_models(args, libs, work)
        figures, stimulus, response = record(args, work, inputs, outputs)
        count = write_events(stimulus, work / "events.txt", inputs)
        recorded = time.time()

        load_from = round(figures["load_start_ns"] * 1000)
        idle_from = round(figures["idle_start_ns"] * 1000)
        load_to = min(load_from + round(args.load_ns * 1000), round(figures["load_end_ns"] * 1000))
        idle_to = min(idle_from + round(args.idle_ns * 1000), round(figures["idle_end_ns"] * 1000))
        if not load_from < load_to < idle_from < idle_to:
            give_up(f"windows out of order: load {load_from} to {load_to} ps, idle {idle_from} to {idle_to} ps")
        windows = {"load": (load_from, load_to), "idle": (idle_from, idle_to)}
        traces, cycles = replay(args, work, models, inputs, outputs, work / "events.txt", response, windows)
        lengths = {window: f"{(end - start) / 1000:.0f} ns from {start / 1000:.1f} ns"
                   for window, (start, end) in windows.items()}
        source = (f"Icarus on {args.netlist} driven with the inputs of the RTL workload run ({count} events), "
                  f"outputs equal to the RTL's in {cycles} core cycles; bench windows load "
                  f"{figures['load_start_ns']:.1f} to {figures['load_end_ns']:.1f} ns, idle "
                  f"{figures['idle_start_ns']:.1f} to {figures['idle_end_ns']:.1f} ns; RTL run "
                  f"{(recorded - started) / 60:.1f} min, netlist simulation {(time.time() - recorded) / 60:.1f} min")
    changes = {window: count_changes(trace) for window, trace in traces.items()}

    # POWER
    power = {window: cell_power(args, work, window, trace, libs) for window, trace in traces.items()}
    if not args.load_vcd and power["load"][2] != "extracted":
        give_up(f"no extracted SPEF beside {args.database}")
    load, idle = power["load"][0], power["idle"][0]
    if load <= 0:
        give_up(f"full-load power is {load} W")

    # VERDICT
    share = 100.0 * idle / load
    annotated = min(power["load"][1], power["idle"][1])
    unknown = max(100.0 * unknowns / total if total else 0.0 for total, unknowns in changes.values())
    faults = []
    if share > LIMIT_PCT:
        faults.append(f"idle power above {LIMIT_PCT:.0f}% of full load")
    if annotated < ANNOTATED_MIN_PCT:
        faults.append(f"{annotated:.1f}% of pins annotated, fewer than {ANNOTATED_MIN_PCT:.0f}%")
    if unknown > UNKNOWN_MAX_PCT:
        faults.append(f"{unknown:.2f}% of value changes unknown, more than {UNKNOWN_MAX_PCT:.0f}%")
    verdict = "FAIL" if faults else "PASS"

    print(f"idle_power: activity from {source}")
    for window in ("load", "idle"):
        print(f"idle_power: {window} window {lengths[window]}, {power[window][0] * 1e3:.3f} mW of standard-cell "
              f"power, {power[window][1]:.2f}% of pins annotated, {changes[window][0]} value changes of which "
              f"{changes[window][1]} unknown ({100.0 * changes[window][1] / max(changes[window][0], 1):.2f}%)")
    print(f"idle_power: {verdict} idle standard-cell power {idle * 1e3:.3f} mW is {share:.1f}% of full load "
          f"{load * 1e3:.3f} mW at TT (limit {LIMIT_PCT:.0f}%), at least {annotated:.1f}% of pins annotated "
          f"(limit {ANNOTATED_MIN_PCT:.0f}%), parasitics {power['load'][2]}, on {args.database}, "
          f"{(time.time() - started) / 60:.1f} min" + (": " + "; ".join(faults) if faults else ""))
    print(f"FIGURE idle_power_pct {share:.1f}")
    print(f"FIGURE idle_power_annotated_pct {annotated:.1f}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        give_up(f"crashed: {error!r}")
