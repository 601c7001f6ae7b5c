import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pya

from checklib import Check

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift", "capture", "mbist")
SIDES = ("max", "min")

check = Check("check_views")
failures = []


def verdict(passed, what):
    print(f"check_views: {'PASS' if passed else 'FAIL'} {what}")
    if not passed:
        failures.append(what)


def listed(items):
    items = list(items)
    if not items:
        return "none"
    shown = ", ".join(items[:5])
    return shown + (f" and {len(items) - 5} more" if len(items) > 5 else "")


# A Tcl part prints its own verdicts. Exit 1 is a failed check, anything else a check that
# could not run.
def tcl_part(tool, part, views, work, extra=None):
    env = dict(os.environ, CHECK_PART=part, CHECK_VIEWS=str(views), CHECK_WORK=str(work), **(extra or {}))
    name = part + (f"_{Path(extra['CHECK_LIB']).stem}" if extra else "")
    log = work / f"{name}.log"
    command = {
        "openroad": ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", "scripts/check_views.tcl"],
        "sta": ["sta", "-no_splash", "-exit", "scripts/check_views.tcl"],
    }[tool]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    lines = [line for line in log.read_text().splitlines() if line.startswith("check_views: ")]
    for line in lines:
        print(line)
        if line.startswith("check_views: FAIL"):
            failures.append(line)
    crashed = [line for line in log.read_text().splitlines() if line.startswith(("Error", "[ERROR"))]
    if crashed or result.returncode not in (0, 1) or (result.returncode == 1 and not any("FAIL" in line for line in lines)):
        tail = "\n".join(log.read_text().splitlines()[-15:])
        check.give_up(f"{tool} {name} ended with {result.returncode}, see {log}:\n{tail}")
    if not lines:
        check.give_up(f"{tool} {name} printed no verdict, see {log}")


# SIDES IN KLAYOUT
def edge_of(box, width, height):
    sides = []
    if box.left == 0:
        sides.append("west")
    if box.right == width:
        sides.append("east")
    if box.bottom == 0:
        sides.append("south")
    if box.top == height:
        sides.append("north")
    return sides


def layout_part(views, work, kit):
    lef_pins = {}
    size = None
    for line in (work / "lef.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "size":
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin":
            lef_pins.setdefault(fields[1], []).append((fields[2], *map(float, fields[3:7])))
    if size is None:
        check.give_up("the LEF part wrote no size")

    # The abstract, read by KLayout's own LEF reader
    technology = pya.Technology()
    technology.load(str(kit / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(kit / "lef" / "asap7_tech_1x_201209.lef")]
    options.lefdef_config.produce_obstructions = True
    abstract = pya.Layout()
    abstract.read(str(views / "stlb.lef"), options)
    cell = abstract.cell("stlb")
    verdict(cell is not None, "KLayout reads a cell stlb from stlb.lef")
    if cell is None:
        return
    bbox = cell.dbbox()
    verdict(abs(bbox.width() - size[0]) < 1e-3 and abs(bbox.height() - size[1]) < 1e-3,
            f"KLayout's outline of stlb.lef {bbox.width():.3f} x {bbox.height():.3f} um equals its SIZE")
    obstructed = set()
    labels = {}
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        layer = info.name.split(".")[0]
        if info.name.endswith(".OBS") and not cell.shapes(index).is_empty():
            obstructed.add(layer)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, set()).add(layer)
    verdict(obstructed == {f"M{n}" for n in range(1, 8)},
            f"KLayout finds obstructions on {', '.join(sorted(obstructed)) or 'no layer'} of stlb.lef, M1 to M7 expected")
    unlabelled = [name for name in lef_pins if name not in labels]
    verdict(not unlabelled and {"M8", "M9"} <= labels.get("VDD", set()) and {"M8", "M9"} <= labels.get("VSS", set()),
            f"KLayout finds every pin of stlb.lef, VDD and VSS on M8 and M9 (missing: {listed(unlabelled)})")

    # The layout
    layout = pya.Layout()
    layout.read(str(views / "stlb.gds"))
    tops = [top.name for top in layout.top_cells()]
    verdict(tops == ["stlb"], f"stlb.gds has the one top cell stlb (found: {', '.join(tops)})")
    top = layout.cell("stlb")
    if top is None:
        return
    bbox = top.dbbox()
    verdict(bbox.left == 0 and bbox.bottom == 0 and abs(bbox.right - size[0]) < 1e-3 and abs(bbox.top - size[1]) < 1e-3,
            f"stlb.gds extends over ({bbox.left:.3f}, {bbox.bottom:.3f}) to ({bbox.right:.3f}, {bbox.top:.3f}),"
            f" the LEF SIZE is {size[0]:.3f} x {size[1]:.3f} um")

    # Each LEF pin has a label of its name in the layout, inside the LEF's pin shape.
    texts = {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                texts.setdefault(shape.text_string, []).append(shape.text_dpos)
    moved = []
    for name, shapes in lef_pins.items():
        found = any(left - 1e-3 <= point.x <= right + 1e-3 and bottom - 1e-3 <= point.y <= top_y + 1e-3
                    for _, left, bottom, right, top_y in shapes for point in texts.get(name, []))
        if not found:
            moved.append(name)
    verdict(not moved, f"stlb.gds labels every LEF pin inside its LEF shape, {len(lef_pins)} pins (not found: {listed(moved)})")


# LIBERTY IN YOSYS
def yosys_part(views, work, lib_name, ports):
    lib = views / lib_name
    stem = Path(lib_name).stem
    out = work / f"yosys_{stem}.json"
    log = work / f"yosys_{stem}.log"
    check.run(["yosys", "-q", "-p", f"read_liberty -lib {lib}; write_json {out}"], log)
    modules = json.loads(out.read_text())["modules"]
    if "stlb" not in modules:
        verdict(False, f"Yosys reads a module stlb from {lib_name}")
        return
    bits = {}
    for name, port in modules["stlb"]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and name in ports:
            bits[name] = port["direction"]
        else:
            for index in range(offset, offset + width):
                bits[f"{name}[{index}]"] = port["direction"]
    missing = [name for name in ports if name not in bits]
    wrong = [name for name in ports if name in bits and bits[name] != ports[name]]
    extra = [name for name in bits if name not in ports]
    verdict(not missing and not wrong and not extra,
            f"Yosys reads {lib_name} with the netlist's {len(ports)} ports"
            f" (missing: {listed(missing)}; wrong direction: {listed(wrong)}; extra: {listed(extra)})")


# Ports of the top module, bit by bit, from the declarations ahead of the first instance.
def header_ports(netlist):
    ports = {}
    with open(netlist) as channel:
        text = ""
        for line in channel:
            text += line
            if re.match(r"\s*\w+\s+\S+\s*\(\s*$", line) or re.match(r"\s*wire\b", line):
                break
    if not re.search(r"^module stlb\b", text, re.M):
        check.give_up(f"no module stlb at the top of {netlist}")
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text, re.M):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for index in range(int(low), int(high) + step, step):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        check.give_up(f"no port declarations in {netlist}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--parts", default="netlist,sdc,lef,liberty")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"

    models = [(mode, f"stlb_{mode}_{corner}_{side}.lib") for mode in MODES for corner in CORNERS for side in SIDES]
    expected = ["stlb.gds", "stlb.lef", "stlb.v", "stlb_chip.sdc"] + [name for _, name in models] \
        + ["stlb_ss.spef", "stlb_ff.spef"] + [f"stlb_{mode}.sdc" for mode in MODES]
    absent = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    verdict(not absent, f"every view is in {views} (missing or empty: {listed(absent)})")

    ports = header_ports(views / "stlb.v")
    (work / "ports.txt").write_text("".join(f"{name} {direction}\n" for name, direction in ports.items()))
    parts = arguments.parts.split(",")

    # NETLIST AND PARASITICS
    if "netlist" in parts:
        tcl_part("sta", "netlist", views, work)

    # CONSTRAINTS
    # Each mode's SDC is read back on the netlist in a session of its own.
    for mode in MODES if "sdc" in parts else ():
        log = work / f"sdc_{mode}.log"
        script = work / f"sdc_{mode}.tcl"
        script.write_text(
            "source flow/stlb/setup.tcl\nsource flow/lib/flow.tcl\nsource flow/lib/backend.tcl\n"
            "foreach lib [corner_libs SS] { read_liberty $lib }\nread_liberty $macro_lib\n"
            f"read_verilog {views}/stlb.v\nlink_design $design\n"
            f"read_sdc {views}/stlb_{mode}.sdc\nputs \"clocks [llength [all_clocks]]\"\n")
        with open(log, "w") as out:
            subprocess.run(["sta", "-no_splash", "-exit", str(script)], stdout=out, stderr=subprocess.STDOUT)
        text = log.read_text()
        unmatched = [line for line in text.splitlines() if re.search(r"not found|^Error", line)]
        clocks = re.search(r"^clocks (\d+)", text, re.M)
        verdict(not unmatched and clocks and int(clocks.group(1)) > 0,
                f"stlb_{mode}.sdc reads on stlb.v with every name found"
                f" ({clocks.group(1) if clocks else 'no'} clocks; {len(unmatched)} messages, first: {unmatched[:1]})")

    # ABSTRACT AND LAYOUT
    if "lef" in parts:
        tcl_part("openroad", "lef", views, work)
        layout_part(views, work, kit)

    # LIBERTY
    # Each mode's late and early model at each corner, in OpenSTA and in Yosys.
    for mode, lib_name in models if "liberty" in parts else ():
        tcl_part("sta", "liberty", views, work, {"CHECK_LIB": lib_name, "CHECK_MODE": mode})
        yosys_part(views, work, lib_name, ports)

    if failures:
        print(f"check_views: FAIL {len(failures)} of the checks above failed")
        return 1
    print("check_views: PASS every view reads back")
    return 0


sys.exit(main())
