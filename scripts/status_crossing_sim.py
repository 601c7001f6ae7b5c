#!/usr/bin/env python3
import argparse
import math
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import Check  # noqa: E402

check = Check("status_crossing")
give_up = check.give_up
run = check.run

REPOSITORY = Path(__file__).resolve().parent.parent
TCK_NS = 40.0
POLL_TCK = 15
RUNNING = 0x400
DONE_PASS = 0x003
CLEARED = 0x000
SHOWN_FAULTS = 10


def sources(rtl_dir):
    files = []
    for name in ("stlb_mbist.sv", "stlb_tap.sv", "stlb_sync.sv", "stlb_clock_gate.sv"):
        path = rtl_dir / name
        if not path.exists():
            path = REPOSITORY / "rtl" / name
        if not path.exists():
            give_up(f"missing input {name} in {rtl_dir} and in {REPOSITORY / 'rtl'}")
        files.append(path)
    return files


# The release 1.1 ports carry the status alone, the current ones add the toggle and its answer.
def handover_ports(mbist, tap):
    controller = re.search(r"output\s+logic\s+status_toggle\b", mbist.read_text()) is not None
    receiver = re.search(r"input\s+logic\s+mbist_status_toggle\b", tap.read_text()) is not None
    if controller != receiver:
        give_up(f"{mbist} and {tap} disagree on the status toggle ports")
    return controller


def read_log(text):
    held = [(float(time), int(value, 16)) for time, value in re.findall(r"^HELD (\S+) ([0-9a-f]+)$", text, re.M)]
    captures = [(int(index), float(time), value)
                for index, time, value in re.findall(r"^CAPTURE (\d+) (\S+) (\S+)$", text, re.M)]
    return held, captures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-dir", default="rtl",
                        help="folder of stlb_mbist.sv and stlb_tap.sv; the others come from rtl/ when absent")
    parser.add_argument("--models", default="build/checks/models")
    parser.add_argument("--work", default="build/checks/status_crossing")
    parser.add_argument("--pass-delay", type=float, default=50.0, help="delay of the pass bit in ns")
    args = parser.parse_args()

    # INPUTS
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            give_up(f"{tool} is not installed (Icarus Verilog)")
    if not 0.5 * TCK_NS <= args.pass_delay <= 1.5 * TCK_NS:
        give_up(f"pass delay {args.pass_delay} ns is outside 0.5 to 1.5 TCK periods")
    rtl = sources(Path(args.rtl_dir))
    gate_model = Path(args.models) / "clock_gates.v"
    if not gate_model.exists():
        give_up(f"missing clock gate model {gate_model}")
    bench = Path(__file__).resolve().parent / "status_crossing_tb.sv"
    handover = handover_ports(rtl[0], rtl[1])
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # The offsets step by less than the pass delay, so that with per-bit synchronizers some capture
    # samples the bus while done has arrived and pass has not.
    runs = math.ceil(POLL_TCK * TCK_NS / (0.75 * args.pass_delay))
    step_ns = POLL_TCK * TCK_NS / runs

    # SIMULATION
    program = work / "status_crossing.vvp"
    defines = [f"-DPASS_DELAY_NS={args.pass_delay}", f"-DRUNS={runs}"] + (["-DSTATUS_HANDOVER"] if handover else [])
    run(["iverilog", "-g2012", "-s", "status_crossing_tb", "-o", str(program)] + defines
        + [str(bench)] + [str(path) for path in rtl] + [str(gate_model)], work / "compile.log")
    log = work / "simulation.log"
    text = run(["vvp", "-n", str(program)], log)
    if re.search(r"^TIMEOUT", text, re.M):
        give_up(f"simulation timed out, see {log}")
    if not re.search(rf"^FINISHED {runs} runs$", text, re.M):
        give_up(f"simulation did not finish its runs, see {log}")
    held, captures = read_log(text)
    if not held or not captures:
        give_up(f"no status changes or captures in {log}")

    # CAPTURES
    # Within a run the TAP may still show the previous run's final status, then must read running,
    # then done and pass, and nothing else.
    faults = []
    window_captures = 0
    seen = []
    previous = CLEARED
    for index in range(runs):
        run_captures = [(time, value) for number, time, value in captures if number == index]
        if not run_captures:
            give_up(f"run {index} has no captures, see {log}")
        phase = "before"
        for time, word in run_captures:
            held_before = {value for change, value in held if change <= time}
            value = int(word, 16) if re.fullmatch(r"[0-9a-fA-F]+", word) else None
            where = {"before": "before running", "running": "between running and done", "done": "after done"}[phase]
            if value is None:
                faults.append(f"run {index} capture at {time:.3f} ns reads {word}, an unknown value, {where}")
                continue
            if value not in seen:
                seen.append(value)
            if value not in held_before:
                faults.append(f"run {index} capture at {time:.3f} ns reads 0x{value:03x} {where}, "
                              f"a status the controller never held")
            elif value == RUNNING and phase != "done":
                phase = "running"
            elif value == DONE_PASS and phase != "before":
                phase = "done"
            elif not (phase == "before" and value == previous):
                faults.append(f"run {index} capture at {time:.3f} ns reads 0x{value:03x} {where}")

        if phase == "before":
            faults.append(f"run {index} never read running (0x{RUNNING:03x})")
        last = run_captures[-1][1]
        if not re.fullmatch(r"[0-9a-f]+", last) or int(last, 16) != DONE_PASS:
            faults.append(f"run {index} ends reading {last}, not done and pass (0x{DONE_PASS:03x})")
        previous = DONE_PASS

        # A capture edge two TCK periods after a point of the window is where per-bit synchronizers
        # would show done without pass.
        ends = [change for change, value in held if value == DONE_PASS and change <= run_captures[-1][0]]
        if ends:
            window_captures += sum(1 for time, _ in run_captures
                                   if 0.0 <= time - 2.0 * TCK_NS - ends[-1] < args.pass_delay)

    # VERDICT
    crossing = "toggle hand-over" if handover else "per-bit synchronizers"
    for fault in faults[:SHOWN_FAULTS]:
        print(f"status_crossing: FAIL {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"status_crossing: FAIL and {len(faults) - SHOWN_FAULTS} more, see {log}")
    if not window_captures:
        faults.append("no capture fell in the skew window")
        print(f"status_crossing: FAIL no capture came two TCK periods after a point of the "
              f"{args.pass_delay:.1f} ns skew window, so the sweep shows nothing")
    setting = (f"{runs} runs through {crossing} in {args.rtl_dir} with the pass bit {args.pass_delay:.1f} ns late, "
               f"first poll stepped by {step_ns:.3f} ns")
    if faults:
        print(f"status_crossing: FAIL {setting}, {len(captures)} captures ({window_captures} in the skew window), "
              f"{len(faults)} at fault")
        sys.exit(1)
    values = " then ".join(f"0x{value:03x}" for value in seen)
    print(f"status_crossing: PASS {setting}, {len(captures)} captures ({window_captures} in the skew window) "
          f"read {values}, and every run ends on 0x{DONE_PASS:03x}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        give_up(f"crashed: {error!r}")
