# Arlberg-STLB

Arlberg-STLB (`stlb`) is the skewed-associative second-level TLB of a server CPU core. It
holds 2,048 translations of 4 KB, 64 KB, 2 MB and 1 GB pages in eight ways of 256 entries,
one `fakeram_256x128` SRAM per way. Each way indexes with its own H3 hash, and a fill
relocates occupants along their alternate positions to choose the oldest of up to 8
candidates. The block is implemented flat in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with
full scan in 16 chains, March C- memory BIST through an IEEE 1149.1 TAP, a 32-bit AXI4-Lite
register block and a power grid up to M9 under 50 um bumps.

![placed layout](runs/stlb_place.png)

**Status: not signed off.** The RTL, testbench and protocol models are complete and the block is
placed on the designed floorplan with setup met at SS. Scan chains are stitched and the clock
tree is built and globally routed without overflow; detailed routing, GDS and the whole sign-off
run are open work.

## Targets and results

Figures are from the runs named. Bench and mutant figures come from the RTL and bench of commit
7c4172c; layout figures come from the run records in `runs/`, all on the RTL with CANDIDATES = 8
except where a row says otherwise.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained lookups per cycle, one fill per 128 lookups | at least 0.8 | 0.944 | bench run `test=workload` on the RTL |
| hit latency | at most 6 core cycles | 6 | every bench run on the RTL |
| core clock 800 MHz, SS, mode func | slack at least 0 | +0.000 ns at placement, ideal clocks | runs/place_candidates8.rst |
| replacement candidates | 16 planned, 8 to 24 accepted | 8, nearest to 50,000 instances | runs/candidates.rst |
| placed instances | about 50,000 | 94,474 (88,698 synthesized) | runs/place_candidates8.rst |
| utilization, 3:2 outline | 52% | 48% placed (52% planned with 1.15 growth); core 272.8 x 182.0 um | runs/place_candidates8.rst |
| SLVT share | at most 35% | 3.2% | runs/place_candidates8.rst |
| macros | eight 256x128 SRAMs | 11,236 um2 | floorplan |
| scan | 16 chains within 1%, lockup latches at crossings | 16 chains of 830 to 831 flops, 7 lockup latches (16-candidate placement) | runs/scan_first.rst |
| clock tree, setup and hold | met in every mode, hold at FF | func after the tree and repair: WNS 0.000 ns (SS), hold -0.018 ns (FF) | runs/cts_first.rst |
| routing on M1 to M7 | no overflow, clean detailed route | global route: overflow 0, WNS -0.000 ns (SS), hold -0.025 ns (FF); detailed route stopped after its first pass with 34,093 markers, mostly M2 end-of-line | runs/grt_first.rst, runs/route_first.rst |
| idle power | at most 15% of full load | 9.9%, preliminary: synthesized netlist, no parasitics | `make check-idle-power` |
| static IR drop | at most 3% at 1.25 x workload power | not measured | |
| memory BIST | passes on the final netlist | passes on the RTL (bench run `test=mbist`) | |
| modes func, shift, capture, mbist | closed for setup and hold | constraints pass early sign-off in all four; not timed after routing | `signoff run --early` |
| protocol models | no error, under 5 minutes each | both pass (1.07 M and 2.62 M states) | `make model`, doc/models.rst |
| mutants | 85% of 30 and 70% of 20 caught | 26 of 30 and 18 of 20 | `signoff run --only mutants`, doc/verification.rst |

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

`signoff/pending` is empty: every check run so far (lock, design, bench and mutants, and the
early checks of the placed database) passes. The whole sign-off run has not been made, so its
misses are not known yet. Open work at this commit:

- Detailed routing, antenna repair, fill and GDS are not run to completion; the back-end scripts
  (`flow/stlb/{scan,clock,route,final,eco}.tcl`) have run through global routing, timed in
  functional mode only so far.
- The whole `signoff run` (timing in every mode with parasitics, power, IR drop, DRC, LVS,
  gate-level simulation, equivalence) has not been run.
- Coverage (90% of lines and branches) is not yet measured in CI; four general and two control
  mutants survive (doc/verification.rst).
- The block is larger than planned (94,474 placed instances against about 50,000), mainly
  because the register block holds staged and active hash keys (4,608 flops).
- Hand-off views, the LEF and Liberty models and the test note are written by `make views`,
  which has not been run.
