#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Check  # noqa: E402

check = Check("xprop_sim")
give_up = check.give_up
run = check.run

CYCLE_NS = 1.25
TCK_HALF_NS = 20.0
SEED = 20511

CLOCKS = {"clk", "tap_tck"}
RESETS = ["rst_n", "axi_aresetn", "tap_trst_n"]
HELD_LOW = {"scan_mode", "scan_en", "scan_in"}
CONTROL = re.compile(r"(valid|ready|^tap_tdo|^axi_bresp|^axi_rresp)$")
VALID_ODDS = {"ptw_inv_valid": 64}                  # one cycle in N; other valids one in 4


def top_ports(verilog, top):
    text = Path(verilog).read_text()
    body = re.search(rf"^module\s+\\?{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        give_up(f"no module {top} in {verilog}")
    header = re.findall(r"\w+", body.group(1))
    declared = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body.group(2), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        declared.setdefault(name, (direction, name, width))
    ports = [declared[name] for name in header if name in declared]
    if len(ports) != len(header):
        give_up(f"cannot read the port declarations of {top} in {verilog}")
    if not ports:
        give_up(f"no ports found on {top} in {verilog}")
    return ports


# BENCH
# Every input other than clocks, resets and scan gets a new known value from a fixed seed at
# each falling edge, so the RTL and the netlist see the same stimulus. Valids and readies are
# not held to the handshake rules, which only widens the states reached. Page keys take few
# values, so lookups merge, hit and meet invalidations.
WALKER = """
  // WALKER
  // Misses are answered in order with their own tag and key, so that fills match.
  logic [63:0] walks [0:15];
  integer walk_head = 0;
  integer walk_count = 0;
  logic fill_taken = 1'b0;

  always @(posedge clk) begin
    if (ptw_miss_valid === 1'b1 && ptw_miss_ready && walk_count < 16) begin
      walks[(walk_head + walk_count) % 16] = {ptw_miss_tag, ptw_miss_vpn, ptw_miss_asid, ptw_miss_vmid};
      walk_count = walk_count + 1;
    end
    if (ptw_fill_valid && ptw_fill_ready === 1'b1) begin
      fill_taken = 1'b1;
    end
  end

  task automatic drive_walker;
    if (fill_taken || !ptw_fill_valid) begin
      fill_taken = 1'b0;
      ptw_fill_valid = 1'b0;
      if (walk_count > 0 && $unsigned($random(seed)) % 4 == 0) begin
        {ptw_fill_tag, ptw_fill_vpn, ptw_fill_asid, ptw_fill_vmid} = walks[walk_head];
        walk_head = (walk_head + 1) % 16;
        walk_count = walk_count - 1;
        ptw_fill_ppn = {$random(seed), $random(seed)};
        ptw_fill_attr = $random(seed);
        ptw_fill_size = $random(seed);
        ptw_fill_global = $unsigned($random(seed)) % 4 == 0;
        ptw_fill_fault = $unsigned($random(seed)) % 8 == 0;
        ptw_fill_valid = 1'b1;
      end
    end
  endtask
"""


def write_bench(path, top, ports):
    inputs = [(name, width) for direction, name, width in ports if direction == "input"]
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]
    control = [(name, width) for name, width in outputs if CONTROL.search(name)]
    names = {name for _, name, _ in ports}
    if not control:
        give_up(f"{top} has no control outputs")
    if "clk" not in names:
        give_up(f"{top} has no clk input")
    resets = [reset for reset in RESETS if reset in names]
    walker = {"ptw_miss_valid", "ptw_miss_tag", "ptw_fill_valid", "ptw_fill_fault"} <= names
    tap_inputs = [name for name, _ in inputs if name.startswith("tap_") and name not in CLOCKS and name not in resets]
    fixed = CLOCKS | set(resets) | set(tap_inputs) | {"clk_axi_en"}
    fill_inputs = [name for name, _ in inputs if walker and name.startswith("ptw_fill_")]

    lines = ["`timescale 1ns/1ps", "module xprop_bench;", ""]
    lines += [f"  logic [{width - 1}:0] {name};" for name, width in inputs + outputs]
    lines += [f"  integer seed = {SEED};", "  integer cycle = 0;", "  integer unknown = 0;", ""]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _ in inputs + outputs))
    lines += ["  );", ""]

    lines.append("  // CLOCKS")
    lines.append("  initial clk = 1'b0;")
    lines.append(f"  always #{CYCLE_NS / 2} clk = ~clk;")
    if "tap_tck" in names:
        lines.append("  initial tap_tck = 1'b0;")
        lines.append(f"  always #{TCK_HALF_NS} tap_tck = ~tap_tck;")
    if "clk_axi_en" in names:
        lines.append("  initial clk_axi_en = 1'b0;")
        lines.append("  always @(posedge clk) clk_axi_en <= ~clk_axi_en;")
    if walker:
        lines.append(WALKER)

    lines.append("  // RANDOM INPUTS")
    lines.append("  task automatic drive;")
    for name, width in inputs:
        if name in fixed or name in fill_inputs:
            continue
        if name in HELD_LOW:
            lines.append(f"    {name} = '0;")
        elif name.endswith("valid"):
            lines.append(f"    {name} = $unsigned($random(seed)) % {VALID_ODDS.get(name, 4)} == 0;")
        elif name.endswith("ready"):
            lines.append(f"    {name} = $unsigned($random(seed)) % 4 != 0;")
        elif re.search(r"(vpn|asid|vmid)$", name):
            lines.append(f"    {name} = $unsigned($random(seed)) % 8;")
        else:
            words = "{" + ", ".join(["$random(seed)"] * ((width + 31) // 32)) + "}"
            lines.append(f"    {name} = {width}'({words});")
    if walker:
        lines.append("    drive_walker();")
    lines += ["  endtask", ""]
    if tap_inputs:
        lines.append("  always @(negedge tap_tck) begin")
        lines += [f"    {name} = $random(seed);" for name in tap_inputs]
        lines += ["  end", ""]

    # Outputs are sampled at the falling edge, before the inputs move.
    lines.append("  // CONTROL OUTPUTS")
    lines.append("  always @(negedge clk) begin")
    lines.append("    cycle = cycle + 1;")
    lines.append("    if (cycle > 3) begin")
    for name, width in control:
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append("        unknown = unknown + 1;")
        lines.append(f"        if (unknown <= 20) $display(\"UNKNOWN cycle %0d {name} %b\", cycle, {name});")
        lines.append("      end")
    trace_format = " ".join(["%b"] * len(control))
    trace_args = ", ".join(name for name, _ in control)
    lines.append(f"      $display(\"TRACE %0d {trace_format}\", cycle, {trace_args});")
    lines += ["    end", "    drive();", "  end", ""]

    # Resets move at a falling edge: all together, then each one alone in mid-traffic.
    lines.append("  // RESET SEQUENCE")
    lines.append("  task automatic hold(input integer cycles);")
    lines.append("    repeat (cycles) @(negedge clk);")
    lines += ["  endtask", ""]
    lines.append("  initial begin")
    lines.append("    $display(\"CONTROL " + " ".join(name for name, _ in control) + "\");")
    lines += [f"    {name} = 1'b0;" for name in resets]
    lines += [f"    {name} = 1'b1;" for name in tap_inputs]
    lines += [f"    {name} = '0;" for name in fill_inputs]
    lines.append("    hold(10);")
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines.append("    hold(400);")
    for reset, after in zip(resets, [400, 100, 100]):
        lines.append(f"    {reset} = 1'b0;")
        lines.append("    hold(10);")
        lines.append(f"    {reset} = 1'b1;")
        lines.append(f"    hold({after});")
    lines.append("    $display(\"CHECKED %0d cycles, %0d unknown control values\", cycle, unknown);")
    lines.append("    $finish;")
    lines += ["  end", "", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")
    return control


def simulate(label, work, bench, sources):
    program = work / f"{label}.vvp"
    run(["iverilog", "-g2012", "-o", str(program), "-s", "xprop_bench", str(bench)] + [str(path) for path in sources],
        work / f"{label}.compile.log")
    log = work / f"{label}.log"
    run(["vvp", "-n", str(program)], log)
    text = log.read_text()
    checked = re.search(r"^CHECKED (\d+) cycles, (\d+) unknown", text, re.M)
    if not checked:
        give_up(f"{label} simulation did not finish, see {log}")
    trace = re.findall(r"^TRACE .*$", text, re.M)
    unknown = re.findall(r"^UNKNOWN .*$", text, re.M)
    return int(checked.group(1)), int(checked.group(2)), trace, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of design.json's")
    parser.add_argument("--top")
    parser.add_argument("--netlist", default="build/stlb/1_synth.v")
    parser.add_argument("--models", default="build/checks/models")
    parser.add_argument("--work", default="build/checks/xprop")
    args = parser.parse_args()

    # INPUTS
    if args.rtl:
        rtl, top = args.rtl, args.top or "stlb"
    else:
        if not Path(args.design).exists():
            give_up(f"no {args.design}")
        design = json.loads(Path(args.design).read_text())
        rtl, top = design["files"], args.top or design["top"]
    models = Path(args.models)
    cell_models = [models / name for name in ("cells.v", "clock_gates.v", "fakeram_256x128.v", "physical.v")]
    for path in rtl + [args.netlist] + [str(model) for model in cell_models]:
        if not Path(path).exists():
            give_up(f"missing input {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # RTL AS YOSYS READS IT
    # Icarus cannot elaborate the SystemVerilog sources, so they are elaborated by Yosys and
    # written as plain Verilog; the macro and clock gate stay black boxes for the models below.
    elaborated = work / "rtl.v"
    stubs = work / "stubs.v"
    stubs.write_text(
        "(* blackbox *) module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule\n"
        "(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,\n"
        "  input [127:0] wd_in, input clk, input ce_in); endmodule\n")
    script = (f"read_verilog -lib {stubs}; read_slang --compat=vcs --ignore-assertions {' '.join(rtl)} --top {top}; "
              f"hierarchy -top {top}; proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
    run(["yosys", "-q", "-p", script], work / "elaborate.log")

    # SIMULATIONS
    bench = work / "xprop_bench.sv"
    control = write_bench(bench, top, top_ports(elaborated, top))
    results = {
        "rtl": simulate("rtl", work, bench, [elaborated, models / "clock_gates.v", models / "fakeram_256x128.v"]),
        "netlist": simulate("netlist", work, bench, [Path(args.netlist)] + cell_models),
    }

    # COMPARE
    failed = False
    for label, (cycles, unknown, trace, first) in results.items():
        if unknown:
            failed = True
            print(f"xprop_sim: {label} has {unknown} unknown control values after reset, first:")
            print("\n".join("  " + line for line in first[:10]))
    rtl_trace, netlist_trace = results["rtl"][2], results["netlist"][2]
    differ = [pair for pair in zip(rtl_trace, netlist_trace) if pair[0] != pair[1]]
    if len(rtl_trace) != len(netlist_trace) or not rtl_trace:
        give_up(f"traces of unequal length ({len(rtl_trace)} and {len(netlist_trace)} cycles)")
    if differ:
        failed = True
        print(f"xprop_sim: netlist control outputs differ from the RTL in {len(differ)} cycles, first:")
        print("  order " + " ".join(name for name, _ in control))
        print(f"  rtl     {differ[0][0]}\n  netlist {differ[0][1]}")

    unknown_total = results["rtl"][1] + results["netlist"][1]
    verdict = "FAIL" if failed else "PASS"
    print(f"xprop_sim: {verdict} {len(control)} control outputs over {results['rtl'][0]} cycles after each reset, "
          f"{results['rtl'][1]} unknown in the RTL, {results['netlist'][1]} in {args.netlist}, "
          f"{len(differ)} cycles differ")
    print(f"FIGURE xprop_unknown_values {unknown_total}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        give_up(f"crashed: {error!r}")
