"""Compare the block's timing models with the block's own sign-off timing, port by port.

For each mode and corner, one openroad session times the final database with the mode's
constraints as the sign-off reads them (the block side), and one sta session times a wrapper
that holds the late and the early model with the chip's stated margins and the chip
constraints shipped with the views (the model side). Each figure of the block must have the
same figure on the model side, and the model may not be optimistic by any amount. It may be
pessimistic by at most 5% of the port's budget, unless a written reason below allows more.
"""
import argparse
import csv
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checklib import Check

check = Check("compare_views")

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("ss", "tt", "ff")

# The specification's port budgets in ps, the time outside the block, for each group of ports;
# the control ports take 40% of the core period, and the gate path from axi_aresetn to the AXI
# readies and valids has 625 ps inside the block. A pessimism bound is 5% of the budget.
BOUND_SHARE = 0.05
PAIR_BUDGET = 625.0


def port_budget(port, core_period):
    if port.startswith("l1_"):
        return 500.0
    if port.startswith("ptw_"):
        return 625.0
    if port.startswith("axi_"):
        return 1375.0
    if port.startswith("tap_"):
        return 20000.0
    return 0.4 * core_period


def core_period(mode):
    """The mode's core period in ps, from its constraints."""
    match = re.search(r"^set core_period (\d+)", Path(f"flow/stlb/sdc/{mode}.sdc").read_text(), re.M)
    if not match:
        check.give_up(f"no core period in the {mode} constraints")
    return float(match.group(1))

# Ports whose pessimism may exceed the bound, with the reason. None so far.
REASONS = {}

# The sign of a model-minus-block difference that would pass a chip path the block fails.
QUANTITIES = {
    ("check", "max"): ("input setup (latest arrival)", 1),
    ("check", "min"): ("input hold (earliest arrival)", -1),
    ("output", "max"): ("clock-to-output, late", -1),
    ("output", "min"): ("clock-to-output, early", 1),
    ("pair", "max"): ("port to port, longest", -1),
    ("pair", "min"): ("port to port, shortest", 1),
}

# Differences at or below this are the printed resolution of the figures (4 decimals of a ps).
RESOLUTION_PS = 0.0005


def read_rows(path):
    rows = {}
    with open(path) as channel:
        for row in csv.DictReader(channel):
            key = (row["kind"], row["port"], row["reference"], row["edge"], row["transition"], row["side"])
            if key in rows:
                check.give_up(f"{path} has the figure {key} twice")
            rows[key] = float(row["value_ps"])
    return rows


def run_side(side, mode, corner, arguments):
    work = Path(arguments.work)
    stem = f"{arguments.block_name if side == 'block' else side}_{mode}_{corner}"
    if side == "ports":
        stem = f"ports_{corner}"
    out = work / f"{stem}.csv"
    if side in ("block", "ports") and arguments.reuse_block and out.is_file():
        return read_rows(out) if side == "block" else out
    views = Path(arguments.views)
    env = dict(os.environ, COMPARE_SIDE=side, COMPARE_MODE=mode, COMPARE_CORNER=corner.upper(),
               COMPARE_OUT=str(out),
               COMPARE_MAX_LIB=str(views / arguments.max_lib.format(mode=mode, corner=corner)),
               COMPARE_MIN_LIB=str(views / arguments.min_lib.format(mode=mode, corner=corner)),
               COMPARE_CHIP_SDC=str(views / "stlb_chip.sdc"), COMPARE_PORTS=str(work / f"ports_{corner}.csv"))
    if out.is_file():
        out.unlink()
    if side in ("block", "ports"):
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads),
                   "scripts/compare_views.tcl"]
    else:
        command = ["sta", "-no_splash", "-exit", "scripts/compare_views.tcl"]
    check.run(command, work / f"{stem}.log", env)
    if not out.is_file():
        check.give_up(f"{side} {mode} {corner} wrote no {out}")
    return read_rows(out) if side != "ports" else out


def compare(mode, corner, block, model):
    """Rows of the table and the failures, for one mode and corner."""
    failures = []
    worst = {}
    counts = {}
    for key, block_value in block.items():
        kind, port, reference, edge, transition, side = key
        label, optimistic_sign = QUANTITIES[(kind, side)]
        counts[label] = counts.get(label, 0) + 1
        where = f"{mode} {corner.upper()} {label} {port}" + (f" from {reference} {edge}" if kind == "pair" else
                                                              f" {reference} {edge}") + f" {transition}"
        if key not in model:
            failures.append(f"{where}: no model figure (block {block_value:.1f} ps)")
            continue
        difference = model[key] - block_value
        optimism = optimistic_sign * difference
        if kind == "pair":
            bound = BOUND_SHARE * PAIR_BUDGET
        else:
            bound = BOUND_SHARE * port_budget(port, core_period(mode))
        if optimism > RESOLUTION_PS:
            failures.append(f"{where}: optimistic by {optimism:.4f} ps (block {block_value:.4f}, model {model[key]:.4f})")
        elif -optimism > bound and port not in REASONS:
            failures.append(f"{where}: pessimistic by {-optimism:.1f} ps, over the bound of {bound:.1f} ps "
                            f"(block {block_value:.1f}, model {model[key]:.1f})")
        entry = worst.setdefault(label, {"optimistic": None, "pessimistic": None})
        item = (optimism, port, transition, block_value, model[key], bound)
        if entry["optimistic"] is None or optimism > entry["optimistic"][0]:
            entry["optimistic"] = item
        if entry["pessimistic"] is None or -optimism > -entry["pessimistic"][0]:
            entry["pessimistic"] = item
    # A port-to-port arc in Liberty has one table for each output transition, so where the
    # block's paths are non-unate the model also joins the input transition that the block
    # lacks to that table. Such a figure is held against the block's figure for the other input
    # transition, which fills the same table.
    for key in model:
        if key in block:
            continue
        kind, port, reference, edge, transition, side = key
        label, optimistic_sign = QUANTITIES[(kind, side)]
        other = (kind, port, reference, "fall" if edge == "rise" else "rise", transition, side)
        if kind != "pair" or other not in block:
            failures.append(f"{mode} {corner.upper()} {label} {port} {reference} {edge} {transition}: "
                            f"model figure {model[key]:.1f} ps where the block has none")
            continue
        optimism = optimistic_sign * (model[key] - block[other])
        bound = BOUND_SHARE * PAIR_BUDGET
        where = f"{mode} {corner.upper()} {label} {port} from {reference} {edge} {transition} (block: from {other[3]})"
        if optimism > RESOLUTION_PS:
            failures.append(f"{where}: optimistic by {optimism:.4f} ps (block {block[other]:.4f}, model {model[key]:.4f})")
        elif -optimism > bound and port not in REASONS:
            failures.append(f"{where}: pessimistic by {-optimism:.1f} ps, over the bound of {bound:.1f} ps")
        counts[label] = counts.get(label, 0) + 1
        entry = worst.setdefault(label, {"optimistic": None, "pessimistic": None})
        item = (optimism, port, transition, block[other], model[key], bound)
        if entry["optimistic"] is None or optimism > entry["optimistic"][0]:
            entry["optimistic"] = item
        if entry["pessimistic"] is None or -optimism > -entry["pessimistic"][0]:
            entry["pessimistic"] = item
    rows = []
    for label, _ in QUANTITIES.values():
        if label not in counts:
            continue
        entry = worst.get(label, {"optimistic": None, "pessimistic": None})
        rows.append((mode, corner.upper(), label, counts[label], entry["optimistic"], entry["pessimistic"]))
    return rows, failures


def cell(item, which):
    if item is None:
        return "-"
    optimism, port, transition, block_value, model_value, bound = item
    if which == "optimistic":
        return f"{optimism:+.2f} {port} {transition} ({block_value:.1f} / {model_value:.1f})"
    return f"{-optimism:.2f} of {bound:.1f} {port} {transition} ({block_value:.1f} / {model_value:.1f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--max-lib", default="stlb_{mode}_{corner}_max.lib",
                        help="late model, a file name in the views folder with {mode} and {corner}")
    parser.add_argument("--min-lib", default="stlb_{mode}_{corner}_min.lib",
                        help="early model, a file name in the views folder with {mode} and {corner}")
    parser.add_argument("--reuse-block", action="store_true",
                        help="take the block figures from an earlier run in the work folder")
    parser.add_argument("--block-name", default="block")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    Path(arguments.work).mkdir(parents=True, exist_ok=True)

    cases = [(mode, corner) for mode in arguments.modes.split(",") for corner in arguments.corners.split(",")]
    corners = arguments.corners.split(",")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(lambda corner: run_side("ports", "func", corner, arguments), corners))
        blocks = list(pool.map(lambda case: run_side("block", *case, arguments), cases))
        models = list(pool.map(lambda case: run_side("model", *case, arguments), cases))

    table = []
    failures = []
    for (mode, corner), block, model in zip(cases, blocks, models):
        if not block:
            failures.append(f"{mode} {corner.upper()}: the block side has no figures")
        rows, found = compare(mode, corner, block, model)
        table.extend(rows)
        failures.extend(found)

    print("Model minus block in ps, worst each way, with the chip's stated margins on the model side.")
    print("Optimism: a difference that lets a chip path pass that the block fails; any fails. A negative")
    print("largest optimism means that every figure of the row is pessimistic.")
    print(f"Pessimism: bounded by {BOUND_SHARE:.0%} of the port's budget (block / model in ps).")
    print()
    print(" | ".join(("mode", "corner", "quantity", "figures", "largest optimism", "largest pessimism")))
    for mode, corner, label, count, optimistic, pessimistic in table:
        print(" | ".join((mode, corner, label, str(count), cell(optimistic, "optimistic"),
                          cell(pessimistic, "pessimistic"))))
    print()
    for line in failures[:200]:
        print(f"compare_views: MISS {line}")
    if len(failures) > 200:
        print(f"compare_views: MISS and {len(failures) - 200} more")
    if failures:
        print(f"compare_views: FAIL {len(failures)} figures differ beyond the rules")
        return 1
    print(f"compare_views: PASS {sum(row[3] for row in table)} figures in {len(cases)} mode and corner pairs, "
          "none optimistic, pessimism within the bounds")
    return 0


sys.exit(main())
