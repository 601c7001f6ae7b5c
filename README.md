# Arlberg-STLB

Arlberg-STLB (`stlb`) is the skewed-associative second-level TLB of a server CPU core. It
holds 2,048 translations of 4 KB, 64 KB, 2 MB and 1 GB pages in eight ways of 256 entries,
one `fakeram_256x128` SRAM per way. Each way indexes with its own H3 hash, and a fill
relocates occupants along their alternate positions to choose the oldest of up to 8
candidates. The block is implemented flat in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with
full scan in 16 chains, March C- memory BIST through an IEEE 1149.1 TAP, a 32-bit AXI4-Lite
register block and a power grid up to M9 under 50 um bumps.

![routed layout, M2 to M7](runs/stlb_route.png)

**Status: not signed off.** The RTL is frozen at commit 8d44a59 (its RTL files are unchanged since
1557b87). The third whole sign-off run (runs/signoff_third.rst) ended SIGNOFF FAIL with 25 checks
passed: drc and IR are clean with the 2.0 um M9 straps, and setup is met in every mode. Hold
misses by 6.8 ps at SS and 2.9 ps at FF on two scan-input paths, and 45 pins exceed the slew
limit. Both were repaired by the ECO sessions, whose route stopped with DRT-1231
(runs/eco_fourth.rst), so that run's final stage read the routed database. The routed
utilization is 49.95% with 12,182 um2 of standard cells. `signoff/pending` lists both misses
with their figures and causes.

## Targets and results

Figures come from the runs named. Bench, coverage and mutant figures come from the RTL and bench
of commit 8d44a59. Layout figures come from the run records in `runs/`, all with
CANDIDATES = 8, on the flow scripts of the commit that each record names. Sign-off figures come
from the third whole `signoff run signoff/stlb.toml -j 11 --record` (recorded in
`runs/signoff.csv` and excerpted in `runs/signoff_third.rst`), run by
`make -j 3 signoff FINAL_FROM=6_route` on commit e2f6a50, on a build by the flow of commit
31ee339 from the floorplan to detailed route, without the ECO. The idle power and the other own
checks come from the same make run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained lookups per cycle, one fill per 128 lookups | at least 0.8 | 0.945 | bench run `test=workload` on the RTL, whole sign-off run |
| hit latency | at most 6 core cycles | 6 | every bench run on the RTL |
| replacement candidates | 16 planned, 8 to 24 accepted | 8, nearest to 50,000 instances | runs/candidates.rst |
| placed instances | about 50,000 | 99,855 after routing (88,690 synthesized) | runs/eco_fourth.rst |
| routed utilization, 3:2 outline | 52% | 49.95% of a 47,354 um2 core (cells, taps and macros); 12,182 um2 of standard cells, die 48,318 um2 | third whole run, check `placement` |
| SLVT share | at most 35% | 3.4% (LVT 20,134, RVT 68,416, SLVT 3,161 of 91,711 cells) | `make check-slvt` on the final database of the third whole run |
| macros | eight 256x128 SRAMs | 11,236 um2 | floorplan |
| scan | 16 chains within 1%, lockup latches at crossings | 16 chains of 746 to 747 flops (0.13%), 7 lockup latches, all 16 shift on the post-route netlist | `make check-chains`, `make check-scan-sim` |
| routing on M1 to M7 | no overflow, clean detailed route | overflow 0; 0 router markers after 7 passes, 826,155 um of wire; check `routing` passes; check `drc`: 0 markers in the judged rules | runs/eco_fourth.rst, third whole run |
| setup and hold, every mode, SS and FF | slack at least 0 | setup +2.1 ps, met in every mode; hold -6.8 ps (SS) and -2.9 ps (FF) on two scan-input paths, without the ECO | third whole run, check `slack` |
| port registers near the mean clock arrival | within 62.5 ps | every port register within the bound in every mode and corner (check `clocks`, 41 of 41 items); 365 of 1,050 were outside before the clock stage placed them | runs/cts_port_arrival.rst |
| idle power | at most 15% of full load | 8.2% (1.73 of 21.0 mW of standard-cell power) on the final database with extracted parasitics; activity from the workload run on the synthesized netlist, 12% of pins annotated from the trace | `make check-idle-power` in the third whole run |
| static IR drop | at most 3% at 1.25 x workload power (2.4% at the workload) | VDD 1.48%, VSS 1.77% at the workload, with two 2.0 um M9 straps of each net under every bump column | third whole run, check `ir` |
| workload power at TT | (for the IR drop) | 58.6 mW, of which 42.7 mW in the macros at 3 mW each when accessed | third whole run, check `power` |
| memory BIST | passes on the final netlist | passes on the synthesized and the final netlist, every bench run from four starts | third whole run, check `gatesim` |
| four-state control outputs after reset | none unknown | 0 unknown over 1,040 cycles after each reset (synthesized netlist) | `make check-xprop` |
| coverage | 90% of lines and branches | 99.83% of lines, 99.66% of branches | `signoff run --only coverage`, doc/verification.rst |
| mutants | 85% of 30 and 70% of 20 caught | 26 of 30 and 18 of 20 | `signoff run --only mutants`, doc/verification.rst |
| protocol models | no error, under 5 minutes each | both pass (1.07 M and 2.62 M states) | `make model`, doc/models.rst |

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `design.json` lists the files |
| `tb/`, `model/` | self-checking testbench and reference model; `model/murphi/` the protocol models |
| `flow/` | Tcl flow library (`flow/lib`), block scripts and SDC by mode (`flow/stlb`), make rules |
| `signoff/` | sign-off configuration, the specification's limits, and the list of open items |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state simulation, SLVT, idle power, chains) |
| `doc/` | plan, interface, design review, models, integration notes, verification |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that show the own checks failing |

## Building

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, and rumur for `make model`. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `make test` | the CI test: sign-off of lock, design, bench, mutants and coverage; the flow through placement; early sign-off; floorplan check |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages to placement |
| `make scan`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | back-end stages to the GDS and the layout picture; `grt` repairs in one session for SS and one for FF |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, test note |
| `make -j 3 signoff` | every stage from a clean checkout to GDS, then the whole sign-off (recorded in `runs/signoff.csv`), the views and the project's own checks side by side (hours) |

Each stage is redone when the content of its inputs changes (and, for the final stage, when
`FINAL_FROM` changes). `build/` may be a link to a folder elsewhere; the flow writes only below
it. In the third whole build, with 14 threads, the stages from the floorplan to the clock tree
took 31 minutes, global route 21 minutes, detailed route 89 minutes at a peak of 38.6 GB, the
ECO sessions 5 minutes and the ECO route 41 minutes before it stopped; the final stage took 4
minutes with 8 threads and the sign-off command 66 minutes at `-j 11` (runs/eco_fourth.rst,
runs/signoff_third.rst). Synthesis took 3.5 minutes in the build before.
Don't change a stage's inputs while `make signoff` runs: its sub-makes read the stamps again.

## Open

`signoff/pending` lists every miss of the third whole sign-off run with its figure and cause. In
short:

- **ECO route.** It stopped in its third pass with DRT-1231: the SE pin of
  `u_lookup.op[96]` had no access point, on `scan_enable_3`, which no repair had touched, with a
  new hold buffer in the row above (runs/eco_fourth.rst). The route session now clears the nets
  of the pins that such an error names and routes again, up to three attempts (commit 00427c5).
  It has run only against a stub router, not yet through a route.
- **Hold.** -6.8 ps at SS and -2.9 ps at FF on two scan-input paths of the routed database. The
  ECO sessions had repaired hold to +10 ps at each corner.
- **Slew.** 45 pins at SS over the 320 ps limit, up to 436 ps, at scan enables of u_relocate
  (330 in the run before, without the slew margin at global route). The ECO's SS session
  repaired the 116 nets that were over the 20% margin on the routed wires.
- **Idle power.** The own check simulates the synthesized netlist, because Verilator stops
  with an internal fault building the traced bench with the routed netlist, and reads power on
  the final database. Only registers and ports get activity from the trace (about 12% of the
  pins); OpenSTA propagates the rest.
- The block is larger than planned (99,855 instances against about 50,000), mainly because the
  register block holds staged and active hash keys (4,608 flops). The plan's "LVT as the main
  flavour" is not met (RVT 68,416 of 91,711 cells).
- Six mutants survive (four general, two control), within both bars (doc/verification.rst).
- The stage scripts share their first lines, which source the flow library, and `duplicates`
  lists those pairs (the ECO, global route and final scripts). They are stage inputs: folding
  them would rebuild every stage from the floorplan, so it waits for the next build.
