import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

from checklib import Check

check = Check("compare_views")

# Column, and the sign of a model-minus-block difference that would pass a chip path the
# block fails.
QUANTITIES = (
    ("setup_required_ps", "input setup (latest arrival)", 1),
    ("hold_required_ps", "input hold (earliest arrival)", -1),
    ("output_max_ps", "clock-to-output, late", -1),
    ("output_min_ps", "clock-to-output, early", 1),
)


def read_figures(path):
    with open(path) as channel:
        return {row["port"]: row for row in csv.DictReader(channel)}


def run_side(side, corner, views, work):
    out = work / f"{side}_{corner}.csv"
    env = dict(os.environ, COMPARE_SIDE=side, COMPARE_CORNER=corner.upper(), COMPARE_OUT=str(out),
               COMPARE_LIB=str(views / f"stlb_{corner}.lib"))
    if side == "block":
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", "scripts/compare_views.tcl"]
    else:
        command = ["sta", "-no_splash", "-exit", "scripts/compare_views.tcl"]
    check.run(command, work / f"{side}_{corner}.log", env)
    if not out.is_file():
        check.give_up(f"{side} {corner} wrote no {out}")
    return read_figures(out)


def compare(block, model):
    rows = []
    for column, label, optimistic_sign in QUANTITIES:
        differences = []
        missing = []
        for port, figures in block.items():
            if not figures[column]:
                continue
            value = model.get(port, {}).get(column, "")
            if not value:
                missing.append(port)
                continue
            differences.append((float(value) - float(figures[column]), port, float(figures[column]), float(value)))
        if not differences:
            rows.append((label, 0, None, None, missing))
            continue
        optimistic = max(differences, key=lambda item: optimistic_sign * item[0])
        pessimistic = min(differences, key=lambda item: optimistic_sign * item[0])
        if optimistic_sign * optimistic[0] <= 0:
            optimistic = None
        if optimistic_sign * pessimistic[0] >= 0:
            pessimistic = None
        rows.append((label, len(differences), optimistic, pessimistic, missing))
    return rows


def cell(item):
    if item is None:
        return "-"
    difference, port, block_value, model_value = item
    return f"{difference:+.1f} ({port}: {block_value:.1f} / {model_value:.1f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--reuse-block", action="store_true",
                        help="take the block figures from an earlier run in the work folder")
    parser.add_argument("--block-name", default="block",
                        help="file name stem of the block figures, for example bare for a run without margins")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    table = []
    for corner in arguments.corners.split(","):
        block_file = work / f"{arguments.block_name}_{corner}.csv"
        if arguments.reuse_block and block_file.is_file():
            block = read_figures(block_file)
        else:
            block = run_side("block", corner, views, work)
        model = run_side("model", corner, views, work)
        for row in compare(block, model):
            table.append((corner.upper(), *row))

    print("Model minus block in ps, worst each way (port: block / model). A difference of the")
    print("optimistic sign lets a chip path pass that the block fails.")
    print()
    header = ("corner", "quantity", "ports", "largest optimistic", "largest pessimistic", "no model figure")
    print(" | ".join(header))
    for corner, label, count, optimistic, pessimistic, missing in table:
        print(" | ".join((corner, label, str(count), cell(optimistic), cell(pessimistic),
                          f"{len(missing)} {' '.join(missing[:3])}".strip())))
    return 0


sys.exit(main())
