# Arlberg-STLB

Arlberg-STLB (`stlb`) is the skewed-associative second-level TLB of a server CPU core. It
holds 2,048 translations of 4 KB, 64 KB, 2 MB and 1 GB pages in eight ways of 256 entries,
one `fakeram_256x128` SRAM per way. Each way indexes with its own H3 hash, and a fill
relocates occupants along their alternate positions to choose the oldest of up to 8
candidates. The block is implemented flat in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with
full scan in 16 chains, March C- memory BIST through an IEEE 1149.1 TAP, a 32-bit AXI4-Lite
register block and a power grid up to M9 under 50 um bumps. Release 1.2 is release 1.1's
design (release 1.0.1 with invalidation kind 5) with four of its defects mended, two of which
hang a port, and `scan_en` timed in shift (`doc/release.rst`).

![routed layout of release 1.2's third run (build release_1_2_third, stage inputs of commit cc9b6fc), logic cell density and SRAMs](runs/stlb_route_1_2_third.png)

**Status: release 1.1.1, built at commit 0ce0a9e, is the last signed-off layout and is the
block that ships; release 1.2 is not signed off.** Release 1.1.1 is the ECO database of
release 1.1 (SIGNOFF PASS under `signoff/stlb-eco1.toml`, views compared clean,
`runs/build_1_1.rst`). This commit holds release 1.2's RTL and constraints, and its third
layout run (`runs/build_1_2_third.rst`, below) reached a final database that meets setup
and hold in the flow's own timing of each corner. The sign-off command has not yet given a
verdict on it (below), so release 1.2 is not signed off and `make release` has not run. The
last sign-off result of release 1.2 is the second run's (`runs/build_1_2_second.rst`):
`slack` failed by 98.7 ps at SS and `electrical` by a slew of 0.371 ns against 0.32 ns, on
a database that this run replaces. The figures in the targets table
are release 1.1's.

### Release 1.2 third layout run

The third run was made in an empty build folder on a new machine, with the stage inputs of
commit cc9b6fc (`make cts`, `make route` and `make -j 3 signoff FLOW_THREADS=14 THREADS=11`).
Figures lines are from the stage logs, each in its session's own corner. Global route runs five
sessions (SS, FF, SS, FF, SS), each repairing twice: once on the global routes of the stage
before, and again after the reroute of its own changes.

| stage | figures line (setup, hold in ns) | instances | time |
| --- | --- | --- | --- |
| scan | wns -1.039 (reset fanout before the tree), hold -0.010 | 100,748 | 127 s |
| clock tree | wns +0.004, hold +0.008 | 105,357 | 649 s |
| global route, SS | start -0.147; first round -0.049 after its reroute; second round +0.035 | 106,689 | 1,513 s |
| global route, FF | hold start -0.057; first round -0.023; second round +0.012 | 107,865 | 892 s |
| global route, SS again | start -0.090; +0.035 after both rounds | 108,178 | 568 s |
| global route, FF again | hold start -0.020; first round +0.003; second round +0.015 | 110,046 | 1,267 s |
| global route, SS last | start -0.011 (the last FF session's 1,864 hold buffers); +0.035 after both rounds; no overflow | 110,136 | 359 s |
| detailed route | wns +0.035 at SS, 0 router violations after 6 passes | 110,136 | 2,154 s, 38.1 GB |
| ECO, SS and FF sessions | SS on the routed parasitics: +0.037, hold +0.025, no edit; FF: hold -0.009, 23 hold buffers, +0.010 on the estimate | 110,159 | 253 s |
| ECO route | wns +0.014 at SS, 46 nets in three attempts (DRT-1231 at one scan enable, then 4 nets in shorts); 367 router markers | 110,159 | 3,792 s, 38.8 GB |
| marker round | 7 nets cleared and routed again; 118 markers, none on a signal or clock net | 110,159 | 1,436 s, 37.7 GB |
| final stage, GDS, picture | wns +0.014 at SS, hold -0.022 with both corners in one session; each corner alone on the ECO database: setup +13.6 ps and hold +24.1 ps at SS, hold +10.1 ps at FF | 724,952 with fill | 200 s, 17 s, 9 s |

The RTL gives each way its own copy of the BIST mode flop, placed by its macro, and global
route met every path at SS with the last FF session's hold buffers in place, so detailed
routing kept global route's +35 ps. In the second run (`runs/build_1_2_second.rst`) the
routed database was 134 ps short of global route's figure: the single mode flop drove 256
write-data selects, the last FF session's 1,979 hold buffers were never timed at SS, and the
repairs were judged on placement estimates of the nets they changed.

Function on commit d26b504 (`signoff run signoff/stlb.toml --only lock,design,bench` and
`--only coverage,mutants`): the 16 bench items pass (0.945 lookups per cycle, hit latency 6),
coverage 99.84% of lines and 99.51% of branches, mutants 27 of 30 and 17 of 20 (1 proved
equivalent). On the RTL before the mends (commit e70e00d) the `parity` and `mbist` runs fail
on the cases of the mends. The crossing check passes with `tap_trst_n` as a listed
synchroniser on the placed netlist, and `make check-status-crossing-bad` still fails release
1.1's crossing. The protocol models were not run again; the mends do not touch the messages
they model.

## Targets and results

Every figure below is release 1.1's, from the ECO's sign-off run on its final database
(`signoff run signoff/stlb-eco1.toml`, recorded under `stlb-eco1` in `runs/signoff.csv`) and
the project's own checks on the same database, made with the scripts of commit 1c892ec and the
documents of the release commit (`runs/eco1_kind5.rst`). Bench, coverage and mutant figures
come from that run on the patched RTL. The protocol models were run on commit f407e26.

| target | specification | measured | source |
| --- | --- | --- | --- |
| sustained lookups per cycle, one fill per 128 lookups | at least 0.8 | 0.945 | check `bench` (`test=workload`) |
| hit latency | at most 6 core cycles | 6 | check `bench` |
| replacement candidates | 16 planned, 8 to 24 accepted | 8, nearest to 50,000 instances | runs/candidates.rst |
| placed instances | about 50,000 | 96,225 cells without taps and fill (89,490 in the golden netlist), 104,271 instances with taps | check `size`, final stage |
| die, locked outline | 46,000 to 46,600 um2, aspect 1.485 to 1.515 | 263.52 x 176.04 um, 46,390.1 um2, aspect 1.4969 | check `goals` |
| routed utilization | 52% | 53.0% of the 45,445 um2 core (12,636 um2 of cells, 11,236 um2 of macros) | check `placement` |
| SLVT share | at most 35% | 4.1% (LVT 21,059, RVT 71,229, SLVT 3,937 of 96,225 cells) | `make check-slvt` |
| scan | 16 chains within 1%, lockup latches at crossings | 16 chains of 750 to 751 flops (0.13%), 7 lockup latches, all 16 shift on the final netlist; the ECO adds no flop | `make check-chains`, `make check-scan-sim` |
| routing on M1 to M7 | no overflow, clean detailed route | 882,734 um of wire, no marker from the router's checker | check `routing` |
| layout rules and connectivity | kit's DRC deck clean, LVS clean | 0 judged DRC markers, LVS 7 of 7 | checks `drc`, `lvs` |
| setup and hold, every mode, SS, TT and FF | slack at least 0 | met in every mode at every corner; worst setup +6.2 ps at SS, worst hold +10.0 ps at FF, +20.4 ps at SS | check `slack` |
| slew and capacitance | within the limits | met in every mode and corner | check `electrical` |
| port registers near the mean clock arrival | within 62.5 ps | every port register within the bound in every mode and corner, 41 of 41 items | check `clocks` |
| idle power | at most 15% of full load | 11.0% (1.80 of 16.4 mW of standard-cell power at TT), on the final netlist with its own gate-level activity, 100% of pins annotated | `make check-idle-power` |
| static IR drop | at most 3% at 1.25 x workload power (2.4% at the workload) | worst net 1.53% at the workload, from the 20 bumps over the die | check `ir` |
| workload power at TT | (for the IR drop) | 59.5 mW, of which 42.6 mW in the macros at 3 mW each when accessed | check `power` |
| memory BIST | passes on the final netlist | passes on the synthesized and the final netlist, every bench run (24 of 24) | check `gatesim` |
| four-state control outputs after reset | none unknown | 0 unknown over 1,040 cycles after each reset | `make check-xprop` |
| coverage | 90% of lines and branches | 99.83% of lines, 99.66% of branches | check `coverage`, doc/verification.rst |
| mutants | 85% of 30 and 70% of 20 caught | 26 of 30 and 19 of 20 | check `mutants`, doc/verification.rst |
| protocol models | no error, under 5 minutes each | both pass (1.07 M and 2.62 M states) | `make model`, doc/models.rst |
| ECO's own targets | cells added at most 600, removed 500, resized 100, moved 0; nets rerouted 2,000 | 523, 367, 1, 0; 1,652 | check `goals` |

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `design.json` lists the files |
| `tb/`, `model/` | self-checking testbench and reference model; `model/murphi/` the protocol models |
| `flow/` | Tcl flow library (`flow/lib`), block scripts and SDC by mode (`flow/stlb`), make rules |
| `signoff/` | sign-off configurations (`stlb.toml`, and `stlb-mutant.toml` for the mutant benches, both including `stlb.common.toml` and the specification's limits), and the list of open items |
| `eco/`, `signoff/stlb-eco1.toml` | the release 1.1 ECO on release 1.0.1's database, outside the build and CI; they run at commit 0ce0a9e (release 1.1.1) |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state simulation, SLVT, idle power, chains, BIST status crossing) |
| `doc/` | plan, ECO plan, interface, design review, models, integration notes, verification, release notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that show the own checks failing, mutants of the kind 5 logic and of the refresh unit that the bench must fail, and a broken marking rule that the message model must reject |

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
| `make views` | hand-off views (below), in `build/views` |
| `make -j 3 signoff` | every stage from a clean checkout to the GDS, then the whole sign-off (recorded in `runs/signoff.csv`), the views and the own checks side by side |
| `make release` | the sign-off command with the release bars on the final database |
| `make checks`, `make checks-bad` | the own checks on the final database and netlists, and each on its bad input |
| `make bench-bad` | the bench on each mutant in `tests/cases` (the kind 5 logic, and the refresh unit's written-now compare), which must fail |

Each stage is redone when the content of its inputs changes (and, for the final stage, when
`FINAL_FROM` changes). `build/` may be a link to a folder elsewhere; the flow writes only below
it. Don't change a stage's inputs while `make signoff` runs: its sub-makes read the stamps again.

At this commit `make -j 3 signoff` builds release 1.2 alone; the stage times of its second
layout run are in `runs/build_1_2_second.rst` and `runs/stage_times.csv` (build
`release_1_2_second`), those of the first in `runs/build_1_2.rst` (build `release_1_2`). The release 1.1 build (`runs/build_1_1.rst`, third run) is one uninterrupted `make -j 3 signoff
FLOW_THREADS=14 THREADS=11` of release 1.1.1 (commit 0ce0a9e) from an empty build folder in a
fresh clone, with nothing else running on a 15-core machine with 47 GB: from 02:53:28 to
09:04:21 UTC, 6 hours 10 minutes, exit status 0. The largest process was the router at 37.1 GB
(GNU time), and the machine's used memory peaked at 37.9 GB (a sampler reading `free` every
30 s). Stage times (`runs/stage_times.csv`, build `release_1_1_third`):

| stages | time | peak memory |
| --- | --- | --- |
| release 1.0.1: synthesis, floorplan, placement, scan, clock tree | 14.3 min | 2.1 GB |
| global route, four sessions | 38.7 min | 2.6 GB |
| detailed route | 38.2 min | 36.2 GB |
| ECO sessions, ECO route of 8 nets, marker round | 53.9 min | 36.8 GB |
| final stage, GDS, picture | 4.3 min | 3.9 GB |
| sign-off command (`-j 11`), beside the views and own checks | 39.9 min | 11.0 GB |
| views, read-back and comparison, own checks, side by side | 61 min | 2.4 GB |
| release 1.1 ECO: patched synthesis, cone comparison, edit | 85 s, 38 s for the edit | 1.8 GB |
| first round: ECO sessions, ECO route | 4.4 min, 42.2 min | 37.1 GB |
| second round: ECO sessions, ECO route | 4.0 min, 38.9 min | 37.1 GB |
| marker round | 18.7 min | 36.4 GB |
| final stage, GDS, pictures | 3.1 min | 3.9 GB |
| ECO's sign-off command (`-j 11`), beside its views and own checks | 38.3 min | 13.1 GB |
| ECO's views, read-back, comparison, abstracts and their bad case, own checks and mutant benches, side by side | 47 min | 2.4 GB |

Release 1.0.1's part took 3 hours 30 minutes, the ECO 114 minutes and the ECO's sign-off, views
and checks 47 minutes. Release 1.0.1 signed off as released (SIGNOFF PASS, 27 checks, setup
+0.607 ps, hold +3.292 ps) and the ECO's database gave SIGNOFF PASS under
`signoff/stlb-eco1.toml` (28 checks, `lock` not applicable in the clone; setup +6.157 ps, hold
+9.985 ps); both `--record` runs left `runs/signoff.csv` unchanged. Both sets of views read
back and compared clean (25,920 figures each), the ECO's abstract equals release 1.0.1's, and
every own check passed and failed its bad input. Every figures line and all 36 stage stamps
equal those of the second attempt's build, and so do both final netlists, DEFs and scan chain
orders, byte for byte; the GDS files differ, from byte 16, where the header's dates stand (not
traced further). Two earlier attempts, of release 1.1 (commit 52393e1) and of commit a8f0e01,
each stopped on a fault of the ECO's make rules that shows only in an empty folder or under a
parallel make (fixed in 4b34bff, 66772b7 and 7264451, which release 1.1.1 carries). The
sessions that run side by side took up to 27% longer than in the second attempt (release
1.0.1's sign-off command 2,394 s against 1,953 s, its view sessions 9,835 s against 7,747 s); the cause was not looked into.

## Hand-off views

`make views` writes the views into `build/views` from the final database (`build/stlb/6_final.odb`,
after the ECO stage's marker round, with fill). They are never committed.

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
1.0's models. The method's record is `runs/views_1_0_1.rst`; on release 1.1's views, which `make views` writes into `build/eco1/views`
at commit 0ce0a9e, the comparison passed 25,920 figures, none optimistic (`runs/eco1_kind5.rst`).
On release 1.2's views, written by `make -j 3 signoff` on commit a544adb, `check-views` passes
and the comparison passes 25,932 figures in 12 mode and corner pairs, none optimistic. They are
views of a block that has not been signed off.

## Open

What remains open or weak in release 1.2:

- **Not signed off.** The sign-off command, the views, the own checks and `make release` have
  not ended on the third run's final database (at 12:02 UTC, 16 minutes in, `lock`, `size`, `design` and `structure` had passed and the longer checks had not reported; of the own checks, the SLVT share (6.9%), the chains (16 of 777 to 778 flops, 7 lockup latches) and the status crossing had passed on it, each failing its bad input). Its figures in the table
  above are the flow's; the targets table keeps release 1.1's until the sign-off passes.
- **Age check.** The `replace` run's age check drives the reference model alone, so it checks
  the replacement rule in the model and not the RTL's choice of victim (the exact comparison of
  every response with the model covers that). Its 6,000 fills do not reach the wrap of the
  8-bit stamp (`runs/bench_aging_check.rst`).
- **Utilization.** Release 1.2's mends and the per-way BIST mode flops bring the scan netlist
  to 12,308 um2 (release 1.1: 11,593 um2), and in the specification's locked outline the
  floorplan check's routed estimate is 53.9% against the plan's 52% +- 0.5%. The miss is
  listed in `signoff/pending` with that figure, and the check passes only with that row
  (`runs/build_1_2_third.rst`).
- **BIST status in the bench.** The bench reaches only the ports, so its polling case passes
  on release 1.1's crossing too. `make check-status-crossing` simulates the controller and the
  TAP alone with one bit 50 ns late and fails release 1.1's files; of its 363 captures one falls
  in the skew window.
- **Invalidation streams.** Invalidations that concern a walk still discard its fill, once each,
  so a walker that sends them without pause holds that request off for as long as they last.
  The message model allows two invalidations and does not check that bound.
- **Lookups held for parity write-back.** Each way keeps five failed positions, enough for
  every lookup in flight, and `l1_req_ready` is low while one waits for its invalid-write. A
  stream of lookups that keeps reading failed entries is slowed by that hold; no bench run
  measures the cost.
- **IDCODE.** Release 1.2 keeps release 1.1's IDCODE (0x2571_B001), so software cannot tell from
  it that `parity_errors` now counts entries.
- **Build from an empty folder.** The third run's stages are made by `make cts`, `make route`
  (started twice: its first two global-route sessions each stopped at their gates and were
  changed) and `make -j 3 signoff` in an empty build folder (`runs/build_1_2_third.rst`). No
  uninterrupted `make -j 3 signoff` of release 1.2 has run.
- **Release 1.1 ECO.** `eco/`, `signoff/stlb-eco1.toml` and the ECO's records stay in the tree,
  outside the build and CI; they run at commit 0ce0a9e (release 1.1.1), where `make -j 3
  signoff` builds release 1.0.1 and the ECO from an empty folder (`runs/build_1_1.rst`).
  `duplicates` lists `eco/eco_boxes.tcl` and `eco/eco_image.py` beside the flow's picture
  scripts.
- **Models.** The models match the block's own timing within the comparison's rules, with
  these limits (runs/views_1_0_1.rst). The comparison holds them against the block at one
  condition per port (the specification's BUFx2 transition and 4 fF); elsewhere the tables
  interpolate between measured points, against which every arc carries 2 ps (1.06 ps of error
  found in release 1.0.1). The block side of the comparison reads the stored paths at each port,
  as the model writer does, so a fault common to both queries would not show. In mbist, five
  chains' `scan_in` and `scan_out` have no arcs, because a clock gate held open by the BIST
  state passes no clock edge in OpenSTA (the scan ports are not used in that mode). The SRAM's
  view is typical only, so every model carries its 10% derate. `duplicates` lists the writer's
  and the comparison's port queries as the same shape; they are kept apart so that the
  comparison does not run the writer's code.
- **ECO route cost.** The flow's ECO route visits the whole die in its first passes, and the
  router reports spacing markers at kept clock wires that the router's checker in the `routing`
  check does not find and the marker round, which leaves clock nets alone, cannot clear.
- The block is larger than planned (104,271 instances in release 1.1 and 110,159 in release 1.2's
  third run before fill, against about 50,000), mainly because
  the register block holds staged and active hash keys (4,608 flops). The plan's "LVT as the
  main flavour" is not met; doc/plan.rst gives the reasons.
- Three general and three control mutants survive, within both bars (27 of 30 and 17 of 20,
  one equivalent; doc/verification.rst, commit d26b504). One control survivor clears the
  BIST mode flops one cycle into the march, so the run compares nothing and reports a pass;
  the bench's macro model has no faults, and no bench run we found tells that from a real pass.
- The stage scripts share their first lines, which source the flow library, and `duplicates`
  lists those pairs. Folding them changes every stage's inputs; this build did not take it in.
