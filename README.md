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
1557b87), with a routed utilization of 49.8% and 12,130 um2 of standard cells. The block is routed
to zero router markers. The first whole sign-off run on the final database ended SIGNOFF FAIL:
23 checks passed, and structure, crossings, ir, slack and electrical failed
(runs/signoff_first.rst). The ECO stage now repairs one corner at a time and routes only the
nets it changed, but its first such route kept 12 shorts between new buffers and kept wires
and was stopped (runs/eco_second.rst), so no ECO database has reached sign-off yet. `signoff/pending` lists every
miss with its figure and cause.

## Targets and results

Figures come from the runs named. Bench, coverage and mutant figures come from the RTL and bench
of commit 8d44a59. Layout figures come from the run records in `runs/`, all with
CANDIDATES = 8, on the flow scripts of the commit that added each record. Sign-off figures come
from the whole `signoff run signoff/stlb.toml` (recorded in `runs/signoff.csv` and excerpted in
`runs/signoff_first.rst`) on the final database made by the flow of commit 173db8d. Its ECO
stage did not finish, so the final stage ran on the routed database (runs/eco_first.rst). The
IR drop (with the bump sources of commit 5339f33) and the idle power (with the check of commit
d607603) come from later runs on that same database, as named in the table.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained lookups per cycle, one fill per 128 lookups | at least 0.8 | 0.945 | bench run `test=workload` on the RTL, whole sign-off run |
| hit latency | at most 6 core cycles | 6 | every bench run on the RTL |
| replacement candidates | 16 planned, 8 to 24 accepted | 8, nearest to 50,000 instances | runs/candidates.rst |
| placed instances | about 50,000 | 99,427 after routing (88,698 synthesized) | runs/grt_second.rst |
| routed utilization, 3:2 outline | 52% | 49.8% of a 47,354 um2 core (cells, taps and macros); 12,130 um2 of standard cells, die 48,318 um2 | whole sign-off run, check `placement` |
| SLVT share | at most 35% | 3.4% (LVT 20,081, RVT 68,079, SLVT 3,123 of 91,283 cells) | `make check-slvt` on the final database |
| macros | eight 256x128 SRAMs | 11,236 um2 | floorplan |
| scan | 16 chains within 1%, lockup latches at crossings | 16 chains of 746 to 747 flops (0.13%), 7 lockup latches, all 16 shift on the post-route netlist | `make check-chains`, `make check-scan-sim` |
| routing on M1 to M7 | no overflow, clean detailed route | overflow 0; 0 router markers, 829,928 um of wire | runs/grt_second.rst, runs/route_second.rst |
| setup and hold, every mode, SS and FF | slack at least 0 | setup -17.5 ps (func and capture, SS, 4 endpoints); hold -16.4 ps (SS, scan input to first flop) and -7.6 ps (FF); AXI reset to readies -18.7 ps (shift, SS) | whole sign-off run, check `slack` |
| port registers near the mean clock arrival | within 62.5 ps | every port register within the bound in every mode and corner (check `clocks`, 41 of 41 items); 365 of 1,050 were outside before the clock stage placed them | runs/cts_port_arrival.rst |
| idle power | at most 15% of full load | 8.2% (1.73 of 21.1 mW of standard-cell power) on the routed database with extracted parasitics; activity from the workload run on the synthesized netlist, 12% of pins annotated from the trace | `make check-idle-power` on the whole run's database |
| static IR drop | at most 3% at 1.25 x workload power (2.4% at the workload) | VDD 3.14%, VSS 3.40% at the workload, each bump feeding its strap along its pad (4.19% and 8.42% in the whole run, with one point per bump) | `signoff run --only power,ir` on the whole run's database; runs/ir_sources.rst |
| workload power at TT | (for the IR drop) | 58.6 mW, of which 42.7 mW in the macros at 3 mW each when accessed | whole sign-off run, check `power` |
| memory BIST | passes on the final netlist | passes on the synthesized and the final netlist, every bench run from four starts | whole sign-off run, check `gatesim` |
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

Each stage is redone when the content of its inputs changes. `build/` may be a link to a folder
elsewhere; the flow writes only below it. Detailed routing takes about two hours with 10 threads
and a peak of 35 GB.

## Open

`signoff/pending` lists every miss of the whole sign-off run with its figure and cause. In short:

- **ECO route.** The ECO stage repairs at SS alone and then at FF alone, and its route session
  lays only the 628 changed nets. Its route held 124 markers from the 3rd to the 17th pass: 112
  spacing markers on M1 and M2 that a new router session finds on the routed database alone,
  and 12 shorts on M2 where a new buffer's pin lies under a kept wire, which the router cannot
  move. It rose to 420 by the 20th pass and was stopped, so the stage now stops after ten. Next: clear the kept nets in such shorts and route
  them in a second round, then run the final stage and sign-off on the ECO database. Until
  then `make signoff` reaches a verdict with these shorts in it.
- **Timing and slew.** On the routed database, setup misses by 17.5 ps at 4 endpoints, hold by
  16.4 ps at SS and 7.6 ps at FF, and one reset-bypass inverter drives 73 loads at 1.9 ns of
  slew. The ECO sessions repair all of these in their own timing (setup +7 ps, hold +10 ps,
  the inverter sized to INVx8 with 6 loads left on it). Not yet signed off.
- **AXI reset paths.** `axi_aresetn` reaches the AXI readies and valids through gates only.
  Four of them miss their delay bound in shift mode at SS by up to 18.7 ps, because the flow
  put hold buffers on them for a miss that it saw only with both corners loaded (FF alone
  shows +59.9 ps). The ECO's FF session removes those nine buffers. If that is not enough,
  the readies can be registered with the AXI reset in the RTL, which ends the RTL freeze.
- **IR drop.** With the bump pads modelled along their straps, the drop is 3.14% on VDD and
  3.40% on VSS, against 2.4%, spread over the macro row. M8 and M9 carry no signals, and
  straps of 6.4 um there in place of 1.6 um gave 1.85% and 1.90% on a copy of the database
  (runs/ir_sources.rst). M8 straps may be at most 2.0 um wide, so the next rebuild from the
  floorplan should widen the M9 straps and triple the M8 ones. The grid in the flow is
  unchanged.
- **Idle power.** The own check simulates the synthesized netlist, because Verilator stops
  with an internal fault building the traced bench with the routed netlist, and reads power on
  the routed database. Only registers and ports get activity from the trace (about 12% of the
  pins); OpenSTA propagates the rest.
- **Configuration changed after the whole run.** The constant AXI response bits and the unread
  address bits 1:0 are listed under `[[allow]]`, and the BIST status and run-request
  synchronizers under `[[crossing]]`. The whole run failed `structure` and `crossings` on
  exactly these, and a run of those two checks alone on the same database then passed both.
- The block is larger than planned (99,427 instances against about 50,000), mainly because the
  register block holds staged and active hash keys (4,608 flops). The plan's "LVT as the main
  flavour" is not met (RVT 68,079 of 91,283 cells).
- Six mutants survive (four general, two control), within both bars (doc/verification.rst).
