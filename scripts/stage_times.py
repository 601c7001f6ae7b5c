#!/usr/bin/env python3
"""Stage times and peak memory of one build, as rows for runs/stage_times.csv.

Reads the '<seconds> <peak kB>' files that the flow's run_logged writes beside each stage log
(FLOW_BUILD/logs/*.log.time) and the sign-off command's time file, and prints one CSV row per
stage: build, commit, stage, seconds, peak GB, in the order the stages ended. A time file that can't be parsed is an error.

    python3 scripts/stage_times.py --build sixth --commit abc1234 build/stlb/logs build/signoff_run.time
"""
import argparse
import pathlib
import sys


def read_time(path):
    fields = path.read_text().split()
    if len(fields) != 2:
        raise SystemExit(f"stage_times: {path}: expected '<seconds> <peak kB>', read {fields!r}")
    seconds, peak_kb = float(fields[0]), int(fields[1])
    return seconds, peak_kb / 1048576


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("sources", nargs="+", help="log folders (*.log.time) or single .time files")
    args = parser.parse_args()
    files = []
    for source in map(pathlib.Path, args.sources):
        if source.is_dir():
            found = sorted(source.glob("*.log.time"), key=lambda path: path.stat().st_mtime)
            if not found:
                raise SystemExit(f"stage_times: no *.log.time in {source}")
            files += found
        elif source.is_file():
            files.append(source)
        else:
            raise SystemExit(f"stage_times: {source} does not exist")
    total = 0.0
    for path in files:
        seconds, peak = read_time(path)
        total += seconds
        stage = path.name.removesuffix(".time").removesuffix(".log")
        print(f"{args.build},{args.commit},{stage},{seconds:.0f},{peak:.1f}")
    print(f"{args.build},{args.commit},total,{total:.0f},", file=sys.stdout)


if __name__ == "__main__":
    main()
