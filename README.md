# Arlberg-STLB

Arlberg-STLB (`stlb`) is the skewed-associative second-level TLB of a server CPU core. It
holds 2,048 translations of 4 KB, 64 KB, 2 MB and 1 GB pages in eight ways of 256 entries,
one `fakeram_256x128` SRAM per way. Each way indexes with its own H3 hash, and a fill
relocates occupants along their alternate positions to choose the oldest of up to 8
candidates. The block is implemented flat in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with
full scan in 16 chains, March C- memory BIST through an IEEE 1149.1 TAP, a 32-bit AXI4-Lite
register block and a power grid up to M9 under 50 um bumps.

![routed layout, M2 to M7](runs/stlb_route.png)

**Status: not signed off.** The fifth whole build (runs/build_fifth.rst) is the first on the
specification's locked outline: die 263.52 x 176.04 um (46,390 um2, aspect 1.497), both outline
goals met. Its ECO route was killed for memory, so the final stage and the whole sign-off ran on
the routed database (`make -j 3 signoff FINAL_FROM=6_route`, commits c664f3a to 8a11258):
SIGNOFF FAIL with 26 passed. Routing, lvs, drc, IR, clocks, goals and every own check pass
(idle power 11.0% on the final netlist with 100% of pins annotated). slack fails (setup -42.1 ps
at SS in capture on u_mbist.active_q to SRAM write data, -20.3 ps on l1_rsp_ready, hold -1.1 ps
at FF, shift output hold -7.7 ps at FF) and electrical fails (slew 0.455 ns on the core reset
synchronizer's SETN). The ECO that mends these ran but its route did not finish. The BIST
compare path and the shift-mode AXI bound of the fourth run no longer miss. The table below
still gives the fourth whole run's figures where no newer one is named; `signoff/pending` lists
every miss of the fifth.

## Targets and results

Figures come from the runs named. Bench, coverage and mutant figures come from the RTL and bench
of commit 8d44a59. Layout figures come from the run records in `runs/`, all with
CANDIDATES = 8, on the flow scripts of the commit that each record names. Sign-off figures come
from the fourth whole `signoff run signoff/stlb.toml -j 11 --record` (recorded in
`runs/signoff.csv` and excerpted in `runs/signoff_fourth.rst`), run by
`make -j 3 signoff FLOW_THREADS=14 THREADS=11` on commit 1f11da0. Its database is the third
whole build (commit 31ee339) through the ECO sessions, then the ECO route of commit 7693d8a and
the marker round of commit 1f11da0 (runs/eco_fifth.rst). The idle power and the other own checks
come from the same make run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained lookups per cycle, one fill per 128 lookups | at least 0.8 | 0.945 | bench run `test=workload` on the RTL, whole sign-off run |
| hit latency | at most 6 core cycles | 6 | every bench run on the RTL |
| replacement candidates | 16 planned, 8 to 24 accepted | 8, nearest to 50,000 instances | runs/candidates.rst |
| placed instances | about 50,000 | 100,063 after the ECO (91,919 cells without taps; 88,690 synthesized) | runs/eco_fifth.rst |
| routed utilization, 3:2 outline | 52% | 49.99% of a 47,354 um2 core (cells, taps and macros); 12,201 um2 of standard cells, die 48,318 um2 | fourth whole run, check `placement` |
| SLVT share | at most 35% | 3.5% (LVT 20,170, RVT 68,556, SLVT 3,193 of 91,919 cells) | `make check-slvt` on the final database of the fourth whole run |
| macros | eight 256x128 SRAMs | 11,236 um2 | floorplan |
| scan | 16 chains within 1%, lockup latches at crossings | 16 chains of 746 to 747 flops (0.13%), 7 lockup latches, all 16 shift on the post-route netlist | `make check-chains`, `make check-scan-sim` |
| routing on M1 to M7 | no overflow, clean detailed route | overflow 0; detailed route clean after 7 passes (runs/eco_fourth.rst); after the ECO route and its marker round, 2 router markers and 822,550 um of wire; check `routing` fails on 1 M6 short, check `drc` passes (0 markers in the judged rules) | runs/eco_fifth.rst, fourth whole run |
| setup and hold, every mode, SS and FF | slack at least 0 | FF and TT met (setup +242 ps FF, hold +5.0 ps FF); at SS setup -7.1 ps (BIST compare), shift port budget -23.9 ps (`axi_aresetn` to `axi_wready`), hold -2.1 ps (one scan input) | fourth whole run, check `slack` |
| port registers near the mean clock arrival | within 62.5 ps | every port register within the bound in every mode and corner (check `clocks`, 41 of 41 items); 365 of 1,050 were outside before the clock stage placed them | runs/cts_port_arrival.rst |
| idle power | at most 15% of full load | 8.2% (1.73 of 21.0 mW of standard-cell power) on the final database with extracted parasitics; activity from the workload run on the synthesized netlist, 12% of pins annotated from the trace | `make check-idle-power` in the fourth whole run |
| static IR drop | at most 3% at 1.25 x workload power (2.4% at the workload) | VDD 1.48%, VSS 1.77% at the workload, with two 2.0 um M9 straps of each net under every bump column | fourth whole run, check `ir` |
| workload power at TT | (for the IR drop) | 58.5 mW, of which 42.7 mW in the macros at 3 mW each when accessed | fourth whole run, check `power` |
| memory BIST | passes on the final netlist | passes on the synthesized and the final netlist, every bench run from four starts | fourth whole run, check `gatesim` |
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
| `make scan`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | back-end stages to the GDS and the layout picture; `grt` repairs in one session for SS and one for FF; `eco` repairs in one session for each corner, routes the changed nets, then clears the nets of the markers left and routes them again |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, test note |
| `make -j 3 signoff` | every stage from a clean checkout to GDS, then the whole sign-off (recorded in `runs/signoff.csv`), the views and the project's own checks side by side (hours) |

Each stage is redone when the content of its inputs changes (and, for the final stage, when
`FINAL_FROM` changes). `build/` may be a link to a folder elsewhere; the flow writes only below
it. In the third whole build, with 14 threads, the stages from the floorplan to the clock tree
took 31 minutes, global route 21 minutes, detailed route 89 minutes at a peak of 38.6 GB and the
ECO sessions 5 minutes (runs/eco_fourth.rst). The ECO route then took 175 minutes with one
DRT-1231 retry and its second round, and the marker round 66 minutes, at a peak of 41.2 GB
(runs/eco_fifth.rst). The final stage took 5 minutes, and the sign-off command 83 minutes at
`-j 11` (runs/signoff_fourth.rst). Synthesis took 3.5 minutes in the build before.
Don't change a stage's inputs while `make signoff` runs: its sub-makes read the stamps again.

## Open

`signoff/pending` lists every miss of the fourth whole sign-off run with its figure and cause. In
short:

- **Short and router markers.** The ECO route's retry after DRT-1231 worked in the same session.
  It ended with 489 markers at wires that it kept, which the router does not lay again. The
  marker round cleared the 129 nets that those markers name and routed them again. It left 2
  markers, one of them a real M6 short between `clknet_0_clk_regs` and `net13194`, so routing and
  lvs fail (runs/eco_fifth.rst). A second round on those four nets is the next step: about an
  hour, since the router's first two passes visit the whole die.
- **Timing at SS.** Setup -7.1 ps (BIST compare across the macro row), the shift mode's AXI port
  budget -23.9 ps, and hold -2.1 ps on one scan input. The ECO route ended at +3 ps setup. The
  marker round laid the clock root nets again, which moved these. A timing ECO after the marker
  rounds, or marker rounds that keep the clock roots, are the choices; neither has run.
- The ECO route script keeps its own copy of the retry procedures, which the marker round takes
  from `flow/lib/eco_route.tcl`. It also keeps a log line that the logger cannot print when net
  names carry brackets. Both change at that stage's next run, since the script is one of its
  inputs.
- **Idle power.** The own check simulates the synthesized netlist, because Verilator stops
  with an internal fault building the traced bench with the routed netlist, and reads power on
  the final database. Only registers and ports get activity from the trace (about 12% of the
  pins); OpenSTA propagates the rest.
- The block is larger than planned (100,063 instances against about 50,000), mainly because the
  register block holds staged and active hash keys (4,608 flops). The plan's "LVT as the main
  flavour" is not met (RVT 68,556 of 91,919 cells).
- Six mutants survive (four general, two control), within both bars (doc/verification.rst).
- The stage scripts share their first lines, which source the flow library, and `duplicates`
  lists those pairs (the ECO, global route and final scripts). They are stage inputs: folding
  them would rebuild every stage from the floorplan, so it waits for the next build.
