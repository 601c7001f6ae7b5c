#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Check  # noqa: E402

check = Check("idle_power")
give_up = check.give_up
run = check.run

LIMIT_PCT = 15.0
SCOPE = "idle_power_trace/bench/dut"
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}

# The bench writes no files, so tracing is started here, from a top of our own, once a
# window has begun; the run ends with the window.
WRAPPER = """`timescale 1ns/1ps
module idle_power_trace;
  stlb_tb bench ();

  string file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("trace_file=%s", file)) begin
      void'($value$plusargs("trace_from_ns=%f", from_ns));
      void'($value$plusargs("trace_to_ns=%f", to_ns));
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
"""


# WORKLOAD ON THE NETLIST
def simulate(args, work):
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    models = [Path(args.models) / name for name in ("cells.v", "clock_gates.v", "fakeram_256x128.v", "physical.v")]
    for path in [args.netlist] + bench["files"] + [str(model) for model in models]:
        if not Path(path).exists():
            give_up(f"missing input {path}")
    wrapper = work / "idle_power_trace.sv"
    wrapper.write_text(WRAPPER)
    includes = [f"-I{folder}" for folder in bench.get("inc", [])]

    # Verilator does not trace names that start with an underscore, which are most of the
    # netlist's combinational nets, and --trace-underscore stops it with an internal error on
    # this bench. OpenSTA propagates their activity from the traced registers and ports. With
    # --trace, variable localization also stops with an internal error on a forked bench task,
    # so it is turned off.
    run(["verilator", "--binary", "--timing", "--trace", "-fno-localize", "-j", str(args.threads),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", "idle_power_trace",
         "-Mdir", str(work / "obj"), "-o", "workload"] + includes
        + [str(model) for model in models] + [args.netlist] + bench["files"] + [str(wrapper)],
        work / "build.log")
    program = str(work / "obj" / "workload")

    # Windows come from the full run, and each window is then traced in a run of its own. Every
    # run starts from all ones, which the kit's inverting flops hold as zeros, because the
    # asynchronous resets see no edge at time 0.
    workload = [program, "+verilator+rand+reset+1", "+test=workload"]
    text = run(workload, work / "workload.log")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL", text):
        give_up(f"the workload run does not pass on {args.netlist}, see {work / 'workload.log'}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)$", text, re.M))
    traces = {}
    for window, (first, last) in WINDOWS.items():
        if first not in figures or last not in figures:
            give_up(f"the workload run prints no FIGURE {first} or {last}")
        trace = work / f"{window}.vcd"
        run(workload + [f"+trace_file={trace}", f"+trace_from_ns={figures[first]}", f"+trace_to_ns={figures[last]}"],
            work / f"{window}.log")
        if not trace.exists():
            give_up(f"no activity written for the {window} window")
        traces[window] = trace
    return traces


# POWER
# The SRAM model carries no power tables, and macros are taken out of the total in any case.
def cell_power(args, work, window, trace, libs):
    report = work / f"{window}.power.rpt"
    environment = dict(os.environ, POWER_DESIGN=args.database, POWER_VCD=str(trace), POWER_SCOPE=SCOPE,
                       POWER_TOP=args.top, POWER_REPORT=str(report), TT_LIBS=" ".join(libs))
    text = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                str(Path(__file__).with_name("idle_power.tcl"))], work / f"{window}.power.log", environment)
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated or int(annotated.group(1)) == 0:
        give_up(f"no activity from {trace} was annotated, see {work / f'{window}.power.log'}")
    share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    groups = {}
    for name, total in re.findall(r"^(Total|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)", report.read_text(), re.M):
        groups[name] = float(total)
    if set(groups) != {"Total", "Macro", "Pad"}:
        give_up(f"cannot read {report}")
    parasitics = re.search(r"^PARASITICS (.*)$", text, re.M)
    return groups["Total"] - groups["Macro"] - groups["Pad"], share, parasitics.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", default="build/stlb/1_synth.v")
    parser.add_argument("--database", default="build/stlb/6_final.odb")
    parser.add_argument("--top", default="stlb")
    parser.add_argument("--load-vcd", help="activity of the load window, in place of a simulation")
    parser.add_argument("--idle-vcd", help="activity of the idle window, in place of a simulation")
    parser.add_argument("--models", default="build/checks/models")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    libs = os.environ.get("TT_LIBS", "").split()
    if not libs:
        give_up("TT_LIBS names no Liberty files")
    for path in libs + [args.database]:
        if not Path(path).exists():
            give_up(f"missing input {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    if args.load_vcd and args.idle_vcd:
        traces = {"load": Path(args.load_vcd), "idle": Path(args.idle_vcd)}
    else:
        traces = simulate(args, work)
    power = {window: cell_power(args, work, window, trace, libs) for window, trace in traces.items()}

    # VERDICT
    load, idle = power["load"][0], power["idle"][0]
    if load <= 0:
        give_up(f"full-load power is {load} W")
    share = 100.0 * idle / load
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"idle_power: {verdict} idle standard-cell power {idle * 1e3:.3f} mW is {share:.1f}% of full load "
          f"{load * 1e3:.3f} mW at TT (limit {LIMIT_PCT:.0f}%), {power['load'][1]:.0f}% and {power['idle'][1]:.0f}% "
          f"of pins annotated from the traces, parasitics {power['load'][2]}, on {args.database}")
    print(f"FIGURE idle_power_pct {share:.1f}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        give_up(f"crashed: {error!r}")
