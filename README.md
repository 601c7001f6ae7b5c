# Arlberg-STLB

Arlberg-STLB (`stlb`) is the skewed-associative second-level TLB of a server CPU core. It
holds 2,048 translations of 4 KB, 64 KB, 2 MB and 1 GB pages in eight ways of 256 entries,
one `fakeram_256x128` SRAM per way. Each way indexes with its own H3 hash, and a fill
relocates occupants along their alternate positions to choose the oldest of up to 16
candidates. The block is implemented flat in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with
full scan in 16 chains, March C- memory BIST through an IEEE 1149.1 TAP, a 32-bit AXI4-Lite
register block and a power grid up to M9 under 50 um bumps.

![placed layout](runs/stlb_place.png)

**Status: not signed off.** The trial netlist is placed on the designed floorplan. The back
end (clock tree, routing, GDS) and the whole sign-off run are open work; see "Open" below.

## Targets and results

Figures come from the runs named, at commit FIGURES_COMMIT unless a row says otherwise.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained lookups per cycle, one fill per 128 lookups | at least 0.8 | 0.945 | bench run `test=workload` (RTL) |
| hit latency | at most 6 cycles | 6 | every bench run (RTL) |
| core clock, SS | 1.25 ns | placed WNS -0.464 ns, +0.028 ns without the AXI reset paths | runs/place_first.rst |
| cells | about 50,000 placed | 78,686 synthesized | runs/synth_first.rst |
| utilization | 52% | see runs/runs.csv | runs/place_first.rst |
| SLVT share | at most 35% | 3.4% at placement | runs/place_first.rst |
| macros | eight 256x128 SRAMs | 11,236 um2 | floorplan |
| idle power | at most 15% of full load | not measured yet | |
| static IR drop | at most 3% at 1.25 x workload power | not measured yet | |
| scan | 16 chains within 1% | stitched, not yet checked on the final netlist | |
| memory BIST | passes on the final netlist | passes on the RTL (bench run `test=mbist`) | |
| all modes closed, setup and hold | func, shift, capture, mbist | not run yet | |

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `design.json` lists the files |
| `tb/`, `model/` | self-checking testbench and reference model; `model/murphi/` the protocol models |
| `flow/` | Tcl flow library (`flow/lib`), block scripts and SDC by mode (`flow/stlb`), make rules |
| `signoff/` | sign-off configuration, the specification's limits, and the list of open items |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state simulation, SLVT, idle power, chains) |
| `doc/` | plan, interface, design review, models, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that show the own checks failing |

## Building

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, and rumur for `make model`. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `make test` | the CI test: sign-off of lock, design, bench and mutants; the flow through placement; early sign-off; floorplan check |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages; each is redone when its inputs' content changes |
| `make signoff` | every level from a clean checkout to GDS and the whole sign-off (hours) |

`build/` may be a link to a folder elsewhere; the flow writes only below it.

## Open

Open items stand in `signoff/pending`. The main ones at this commit are listed below.

- OPEN_ITEMS
