# Arlberg-STLB

Arlberg-STLB (`stlb`) is the skewed-associative second-level TLB of a server CPU core. It
holds 2,048 translations of 4 KB, 64 KB, 2 MB and 1 GB pages in eight ways of 256 entries,
one `fakeram_256x128` SRAM per way. Each way indexes with its own H3 hash, and a fill
relocates occupants along their alternate positions to choose the oldest of up to 8
candidates. The block is implemented flat in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with
full scan in 16 chains, March C- memory BIST through an IEEE 1149.1 TAP, a 32-bit AXI4-Lite
register block and a power grid up to M9 under 50 um bumps.

![routed layout, M2 to M7](runs/stlb_route.png)

**Status: signed off, release 1.0.1.** The sixth whole build, on the specification's locked
outline (die 263.52 x 176.04 um, 46,390 um2, aspect 1.497), gives **SIGNOFF PASS** with 28
checks passed and `signoff/pending` empty, and every own check passes and fails on its bad
input. The sign-off with the release bars (`make release`) on the same database also gives
SIGNOFF PASS (29 checks); that is release 1.0. Release 1.0.1 (`doc/release.rst`) replaces the
timing models with a late and an early model for each mode and corner, which `make
compare-views` finds nowhere optimistic against the block, and changes no stage input: its
whole build from an empty folder (`runs/build_1_0_1.rst`) made the same database and again
gave SIGNOFF PASS. Setup at SS is met by only +0.6 ps and hold at FF by +3.3 ps; see Open.

## Targets and results

Every figure below comes from the sixth whole build and its sign-off run (`runs/build_sixth.rst`),
made by `make -j 3 signoff FLOW_THREADS=14 THREADS=11` from an empty build folder; the flow
scripts and constraints it ran are those of commit 01e9a07, and the sign-off command's
record is in `runs/signoff.csv`. The release 1.0.1 build, the same command on a fresh clone
(`runs/build_1_0_1.rst`), made the same netlist and DEF byte for byte, and its sign-off
(27 checks passed; `lock` not applicable in that clone's folder, and passed in this checkout)
wrote the same figures to `runs/signoff.csv`. Bench, coverage and mutant figures come from the sign-off
command's own runs on the frozen RTL. The protocol models were last run on commit 8d44a59.

| target | specification | measured | source |
| --- | --- | --- | --- |
| sustained lookups per cycle, one fill per 128 lookups | at least 0.8 | 0.945 | check `bench` (`test=workload`) |
| hit latency | at most 6 core cycles | 6 | check `bench` |
| replacement candidates | 16 planned, 8 to 24 accepted | 8, nearest to 50,000 instances | runs/candidates.rst |
| placed instances | about 50,000 | 96,069 cells without taps and fill (89,380 synthesized), 104,115 instances with taps | check `design`, final stage |
| die, locked outline | 46,000 to 46,600 um2, aspect 1.485 to 1.515 | 263.52 x 176.04 um, 46,390.1 um2, aspect 1.4969 | check `goals` |
| routed utilization | 52% | 53.0% of the 45,445 um2 core (12,623 um2 of cells, 11,236 um2 of macros) | check `placement` |
| SLVT share | at most 35% | 4.1% (LVT 21,061, RVT 71,099, SLVT 3,909 of 96,069 cells) | `make check-slvt` |
| scan | 16 chains within 1%, lockup latches at crossings | 16 chains of 750 to 751 flops (0.13%), 7 lockup latches, all 16 shift on the final netlist | `make check-chains`, `make check-scan-sim` |
| routing on M1 to M7 | no overflow, clean detailed route | global route overflow 0; 876,707 um of wire, no marker from the router's checker | check `routing` |
| layout rules and connectivity | kit's DRC deck clean, LVS clean | 0 judged DRC markers, LVS 7 of 7 | checks `drc`, `lvs` |
| setup and hold, every mode, SS, TT and FF | slack at least 0 | met in every mode at every corner; worst setup +0.6 ps at SS (`u_relocate.pair_q[1]` to `current_valid_q[0]`), worst hold +3.3 ps at FF (a scan shift link), +20.0 ps at SS | check `slack` |
| slew and capacitance | within the limits | met in every mode and corner; worst slew 0.302 ns at SS against 0.32 ns | check `electrical` |
| port registers near the mean clock arrival | within 62.5 ps | every port register within the bound in every mode and corner, 41 of 41 items | check `clocks` |
| idle power | at most 15% of full load | 11.0% (1.80 of 16.3 mW of standard-cell power at TT), on the final netlist with its own gate-level activity, 100% of pins annotated | `make check-idle-power` |
| static IR drop | at most 3% at 1.25 x workload power (2.4% at the workload) | VDD 1.50%, VSS 1.53% at the workload (1.88% and 1.91% at 1.25 x), from the 20 bumps over the die | check `ir` |
| workload power at TT | (for the IR drop) | 59.5 mW, of which 42.6 mW in the macros at 3 mW each when accessed | check `power` |
| memory BIST | passes on the final netlist | passes on the synthesized and the final netlist, every bench run (24 of 24) | check `gatesim` |
| four-state control outputs after reset | none unknown | 0 unknown over 1,040 cycles after each reset | `make check-xprop` |
| coverage | 90% of lines and branches | 99.83% of lines, 99.66% of branches | check `coverage`, doc/verification.rst |
| mutants | 85% of 30 and 70% of 20 caught | 26 of 30 and 18 of 20 | check `mutants`, doc/verification.rst |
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
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU time, and rumur for `make model`. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `make test` | the CI test: sign-off of lock, design, bench, mutants and coverage; the flow through placement; early sign-off; floorplan check |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages to placement |
| `make scan`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | back-end stages to the GDS and the layout picture; `grt` repairs in four sessions of one corner each (SS, FF, SS, FF); `eco` repairs what the routed parasitics show in one session for each corner, routes the changed nets, then clears the signal nets of the markers left and routes them again |
| `make views` | hand-off views (below) |
| `make -j 3 signoff` | every stage from a clean checkout to GDS, then the whole sign-off (recorded in `runs/signoff.csv`), the views and the project's own checks side by side |
| `make release` | the sign-off command with the release bars, on the final database |

Each stage is redone when the content of its inputs changes (and, for the final stage, when
`FINAL_FROM` changes). `build/` may be a link to a folder elsewhere; the flow writes only below
it. Don't change a stage's inputs while `make signoff` runs: its sub-makes read the stamps again.

In the release 1.0.1 build (`runs/build_1_0_1.rst`), one `make -j 3 signoff FLOW_THREADS=14
THREADS=11` from an empty build folder in a fresh clone on a 15-core machine with 47 GB, the
stages took (`runs/stage_times.csv`, build `release_1_0_1`):

| stages | time | peak memory |
| --- | --- | --- |
| synthesis, floorplan, placement, scan, clock tree | 14.9 min | 2.1 GB |
| global route, four sessions | 32.9 min | 2.6 GB |
| detailed route | 36.1 min | 36.1 GB |
| ECO sessions, ECO route of 8 nets, marker round | 49.9 min | 36.6 GB |
| final stage, GDS, picture | 4.0 min | 3.9 GB |
| sign-off command (`-j 11`), beside the views | 38.2 min | 10.9 GB |
| views (12 model and 4 constraint sessions, three at a time) | 49 min | 2.4 GB |
| read-back, comparison, release 1.0's models | 6 min | 2.0 GB |

The stages add up to 138 minutes to the final database, and the whole `make -j 3 signoff` took
3 hours 14 minutes (11,657 s), with the router's peak at 36.6 GB in the marker round. That run
started on commit df76694 and took the views' scripts of f8ffd8d (the same as release 1.0.1's)
before its views step; no stage input differs. From placement to the ECO's first session,
sessions of two to six threads that developed the models ran beside it, so those stages are
slower than on an idle machine (placement 358 s, against 221 s in the sixth build). The router
stays below 40 GB only because the ECO route and its marker round stop before the router's
stubborn-tiles pass, which the kernel killed at 49 GB in two earlier runs.

## Hand-off views

`make views` writes the views into `build/views` from the final database (`build/stlb/6_final.odb`,
the ECO database after its marker round, with fill). They are never committed.

| view | how it is made |
| --- | --- |
| `stlb.gds` | streamed by KLayout from the final DEF with the kit's cell GDS; the SRAMs stay as their LEF abstracts, since the kit has no layout for them |
| `stlb.lef` | OpenROAD's abstract, with VDD and VSS pins on the M8 and M9 straps and obstructions on M1 to M7 |
| `stlb_MODE_CORNER_max.lib`, `stlb_MODE_CORNER_min.lib` | timing models for each mode (func, shift, capture, mbist) and corner (ss, tt, ff), one OpenROAD session each: the late library for `read_liberty -max`, the early one for `-min`, measured port by port from the block's own timing with its derates (doc/integration.rst, "Timing models") |
| `stlb_chip.sdc` | the constraints a chip applies to an instance timed with the models: the mode's test controls, no chip derate on the instance, two-cycle AXI paths |
| `stlb.v`, `stlb_ss.spef`, `stlb_ff.spef` | the final netlist and the extracted parasitics that the sign-off run read (one set of extraction rules serves both corners) |
| `stlb_func.sdc`, `stlb_shift.sdc`, `stlb_capture.sdc`, `stlb_mbist.sdc` | each mode's constraints as the sign-off reads them, written with the built tree |
| `scan_chains.txt`, `stlb_test_note.rst` | the chain order from the final database, and the chain summary and TAP codes |

`make check-views` reads every view back with the tools that consume it (the LEF and GDS with
OpenROAD and KLayout, each of the 24 Liberty models with OpenSTA and Yosys, the netlist and
SPEF with OpenSTA) and fails on a bad abstract (`make check-views-bad`). `make compare-views`
times a chip wrapper that holds the models, with the chip's stated margins, against the block's
own timing for every port, arc kind, mode and corner, and fails on any optimistic figure or on
pessimism over 5% of the port's budget; `make compare-views-bad` shows it failing on release
1.0's models. The record is `runs/views_1_0_1.rst`.

## Open

Nothing is pending in `signoff/pending`. What remains weak or unchecked:

- **Thin margins.** Setup at SS is met by +0.6 ps on the relocation paths, and hold at FF by
  +3.3 ps on a scan shift link. Global route's last session, which repairs hold at FF alone, cost
  those relocation paths 52 ps of SS setup (+36 to -16 ps at global route), and detailed
  routing and the ECO left +0.6 ps. A hold repair at global route with both corners loaded kept
  SS setup positive in a session run by hand (runs/build_sixth.rst). It is not yet in the flow,
  because with both corners loaded `clk_axi`'s latency mixes them and the repair also buffers
  hold misses that neither corner alone has.
- **ECO route cost.** The ECO route of 8 nets took 20 minutes, since the router's first passes
  visit the whole die, and the marker round another 19 minutes. The router reports 100 spacing
  markers at kept clock wires in every ECO run; the router's checker in the `routing` check finds
  none, and the marker round, which leaves clock nets alone, cannot clear them. The round's last
  message says "no signal or clock net" where it means no signal net.
- **Models.** The release 1.0.1 models match the block's own timing within the comparison's
  rules, with these limits (runs/views_1_0_1.rst). The comparison holds them against the
  block at one condition per port (the specification's BUFx2 transition and 4 fF); elsewhere
  the tables interpolate between measured points, against which every arc carries 2 ps (1.06 ps
  of error found). The block side of the comparison reads the stored paths at each port, as the
  model writer does, so a fault common to both queries would not show. In mbist, five chains'
  `scan_in` and `scan_out` have no arcs, because a clock gate held open by the BIST state passes
  no clock edge in OpenSTA (the scan ports are not used in that mode). The shift models hold
  `scan_en` at the scan cells and leave the clock gates' test enables free, so that OpenSTA
  passes the clock through them; the sign-off command times shift with the port held.
  The SRAM's view is typical only, so every model carries its 10% derate. `duplicates` lists
  the writer's and the comparison's port queries as the same shape; they are kept apart so that
  the comparison does not run the writer's code.
- The block is larger than planned (104,115 instances against about 50,000), mainly because
  the register block holds staged and active hash keys (4,608 flops). The plan's "LVT as the
  main flavour" is not met (RVT 71,099 of 96,069 cells); doc/plan.rst gives the reasons.
- Six mutants survive (four general, two control), within both bars (doc/verification.rst).
- The protocol models (`make model`) were not run again on this build's commit; the RTL has
  not changed since they last passed on commit 8d44a59.
- The stage scripts share their first lines, which source the flow library, and `duplicates`
  lists those pairs. They are stage inputs, so folding them rebuilds every stage.
