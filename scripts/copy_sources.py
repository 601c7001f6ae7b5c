#!/usr/bin/env python3
"""Copies the sources, applies patches and points design.json at the copy."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy, below the project's root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(folder, out / folder)
    shutil.copy("design.json", out / "design.json")

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i",
                                 str(pathlib.Path(patch).resolve())], cwd=out, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            sys.exit(f"copy_sources: {patch} does not apply:\n{result.stderr}")

    # Paths in design.json are read from the project's root.
    design = json.loads((out / "design.json").read_text())
    prefix = out.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [prefix + name for name in design["bench"][key]]
    design["model"] = prefix + design["model"]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
