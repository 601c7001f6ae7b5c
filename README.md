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
1557b87). The second whole sign-off run, on a build from an empty build folder with the flow of
commit 4fab6bc, ended SIGNOFF FAIL: 24 checks passed, drc, slack and ir failed and electrical was
open (runs/signoff_second.rst). IR failed only on two pending rows that the run showed to be
met, and they are removed. The routed utilization is 49.9% with 12,137 um2 of standard cells. The
ECO route stopped with DRT-0206 (runs/eco_third.rst), so that run's final stage read the routed
database. Its grid had 6.4 um M9 straps, which the rule deck does not allow; the flow now has
two 2.0 um straps of each net instead (commit bba581e), not yet built through routing; on a
copy of the final database it gave 1.48% and 1.77% of drop.
`signoff/pending` lists every miss with its figure and cause.

## Targets and results

Figures come from the runs named. Bench, coverage and mutant figures come from the RTL and bench
of commit 8d44a59. Layout figures come from the run records in `runs/`, all with
CANDIDATES = 8, on the flow scripts of the commit that each record names. Sign-off figures come
from the second whole `signoff run signoff/stlb.toml -j 12 --record` (recorded in
`runs/signoff.csv` and excerpted in `runs/signoff_second.rst`), run by
`make -j 3 signoff FINAL_FROM=6_route` with the flow of commit 4fab6bc to detailed route (grid of
commit d333765), the final stage of commit fe4f662 and the configuration of commit 2cac81b, on
the routed database without the ECO. The
idle power and the other own checks come from the same make run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained lookups per cycle, one fill per 128 lookups | at least 0.8 | 0.945 | bench run `test=workload` on the RTL, whole sign-off run |
| hit latency | at most 6 core cycles | 6 | every bench run on the RTL |
| replacement candidates | 16 planned, 8 to 24 accepted | 8, nearest to 50,000 instances | runs/candidates.rst |
| placed instances | about 50,000 | 99,580 after routing (88,690 synthesized) | runs/grt_corners.rst |
| routed utilization, 3:2 outline | 52% | 49.9% of a 47,354 um2 core (cells, taps and macros); 12,137 um2 of standard cells, die 48,318 um2 | second whole run, check `placement` |
| SLVT share | at most 35% | 3.4% (LVT 20,062, RVT 68,228, SLVT 3,146 of 91,436 cells) | `make check-slvt` on the final database of the second whole run |
| macros | eight 256x128 SRAMs | 11,236 um2 | floorplan |
| scan | 16 chains within 1%, lockup latches at crossings | 16 chains of 746 to 747 flops (0.13%), 7 lockup latches, all 16 shift on the post-route netlist | `make check-chains`, `make check-scan-sim` |
| routing on M1 to M7 | no overflow, clean detailed route | overflow 0; 0 router markers after 7 passes, 833,826 um of wire; check `routing`: 0 opens, 0 shorts | runs/grt_corners.rst, runs/eco_third.rst, second whole run |
| setup and hold, every mode, SS and FF | slack at least 0 | setup -63.4 ps (func, capture and mbist at SS, 10 endpoints, BIST compare across the macro row); hold -0.2 ps (SS) and -2.2 ps (FF), 3 endpoints; AXI reset paths in shift met | second whole run, check `slack` |
| port registers near the mean clock arrival | within 62.5 ps | every port register within the bound in every mode and corner (check `clocks`, 41 of 41 items); 365 of 1,050 were outside before the clock stage placed them | runs/cts_port_arrival.rst |
| idle power | at most 15% of full load | 8.2% (1.73 of 21.1 mW of standard-cell power) on the final database with extracted parasitics; activity from the workload run on the synthesized netlist, 12% of pins annotated from the trace | `make check-idle-power` in the second whole run |
| static IR drop | at most 3% at 1.25 x workload power (2.4% at the workload) | VDD 1.41%, VSS 1.80% at the workload with 6.4 um M9 straps, which break the deck's 2.0 um limit; VDD 1.48%, VSS 1.77% with two 2.0 um straps a net, rebuilt on a copy of that database | second whole run, check `ir`; `signoff run --only power,ir` on the copy (runs/signoff_second.rst) |
| workload power at TT | (for the IR drop) | 58.6 mW, of which 42.7 mW in the macros at 3 mW each when accessed | second whole run, check `power` |
| memory BIST | passes on the final netlist | passes on the synthesized and the final netlist, every bench run from four starts | second whole run, check `gatesim` |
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
it. From an empty build folder the stages to the clock tree took 35 minutes with 8 threads,
global route 22 minutes, detailed route 92 minutes with 14 threads at a peak of 37.5 GB, the
final stage 6 minutes and the sign-off command 78 minutes at `-j 12` (runs/signoff_second.rst).
Don't change a stage's inputs while `make signoff` runs: its sub-makes read the stamps again.

## Open

`signoff/pending` lists every miss of the second whole sign-off run with its figure and cause. In
short:

- **Grid and drc.** The rule deck allows M9 at most 2.0 um wide (M9.W.5, 8 markers on the
  6.4 um straps of the second run); the technology LEF states the limit only for M8. The flow
  now has two 2.0 um M9 straps of each net under every bump column and the same group half-way
  between columns, with the power sources on the new straps (commit bba581e). That grid is
  built by the floorplan stage but not yet routed. Rebuilt on a copy of the final database, it
  gave 1.48% on VDD and 1.77% on VSS against 2.4% (runs/signoff_second.rst); DRC was not run on
  that copy.
- **Setup after detailed route.** Global route left +20 ps at SS, and detailed route lost 83 ps
  on the BIST compare paths across the macro row (weak gates at up to 286 ps of slew), leaving
  -63.4 ps at 10 endpoints. The ECO's SS session repaired it to +6 ps in its own timing.
- **ECO route.** It stopped with DRT-0206 after its first pass, on the D net of a flop that
  the SS session had resized in place and whose kept wire no longer reached the pin. The ECO
  sessions now route every net of a resized cell again (commit 84c4a85), and the route session
  clears and reroutes the nets in shorts after its first round. Neither is run yet.
- **Slew.** 330 pins at SS over the 320 ps limit, up to 0.53 ns (0.56 ns at FF), worst at scan
  enables behind long repeater nets; global route's own report had 12. The global route session
  now repairs slew and capacitance with a 20% margin before and after its timing repair (commit
  b05f0f7): a trial of the scripts of commit 2cac81b from the same clock-tree database left 20
  pins over at global route, 19 of them scan enables (runs/eco_third.rst). Not yet routed.
- **Hold.** -0.2 ps at SS and -2.2 ps at FF at 3 endpoints; the FF session at global route
  ended 4 ps short of its 10 ps margin.
- **Idle power.** The own check simulates the synthesized netlist, because Verilator stops
  with an internal fault building the traced bench with the routed netlist, and reads power on
  the final database. Only registers and ports get activity from the trace (about 12% of the
  pins); OpenSTA propagates the rest.
- The block is larger than planned (99,580 instances against about 50,000), mainly because the
  register block holds staged and active hash keys (4,608 flops). The plan's "LVT as the main
  flavour" is not met (RVT 68,228 of 91,436 cells).
- Six mutants survive (four general, two control), within both bars (doc/verification.rst).
