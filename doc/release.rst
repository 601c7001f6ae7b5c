Arlberg-STLB release 1.2 (not signed off)
=========================================

Release 1.2 mends the defects of release 1.1 below and times ``scan_en``, in a new layout run
from the RTL. The RTL in ``rtl/`` is release 1.1's (release 1.0.1's with invalidation kind 5)
with those mends, and ``make -j 3 signoff`` builds, signs off and writes the views of that design
alone. The release 1.1 ECO (``eco/``, ``signoff/stlb-eco1.toml``) is no longer part of the build
or CI; it runs at commit 0ce0a9e (release 1.1.1). Ports, pins, outline, grid and IDCODE
(0x2571_B001) are those of release 1.1, and the timing models are written again from the new
database. Release 1.2 is made when its layout has been signed off; until then release 1.1.1 is
the block that ships.

What changed at the ports
-------------------------

- **All ways disabled.** With ``WAY_ENABLE`` = 0x00 a lookup now misses, walks and is answered
  with the walked translation, and nothing is inserted. Release 1.1 never answered it: the
  array's clock gate closed while the lookup had no way to read.
- **Invalidations and walks in flight.** An invalidation marks a waiting walk stale only when it
  can remove a translation that the walk may return (*Arlberg-STLB interface*, "Order of fills
  and invalidations"). Invalidations of another VMID, another ASID for kind 2, or another 1 GB
  region for kinds 0 and 1 no longer discard fills. In release 1.1 a stream of them could hold a
  request off for as long as it lasted.
- **Parity errors.** Every parity-failed entry that a lookup reads is counted once in
  ``parity_errors`` and written invalid, unless its own position was written after the read,
  and a lookup whose result comes during a commit's or BIST run's drain counts its failed
  entries too. Each way keeps five failed positions for their invalid-writes, and
  ``l1_req_ready`` is low while one waits. Release 1.1 counted lookups, kept only the first
  failing way of a lookup and held one invalid-write at a time, so two failed entries read by
  one lookup counted once and one stayed in the array.
- **BIST status.** The status crosses into TCK as one word with a toggle handshake, so every
  Capture-DR of ``MBIST_STATUS`` reads a status the controller held, and a test program may poll
  it. The controller publishes its status again after every TAP reset, which clears the TAP's
  copy. In release 1.1 each bit crossed on its own, and a capture at the end of a passing run
  could read done without pass.
- **scan_en in shift.** The shift constraints leave ``scan_en`` free, so it is timed with its
  4 ns budget to every scan cell and clock gate. The shift timing models carry its arcs, and
  ``stlb_chip.sdc`` holds only ``scan_mode`` in shift.

What was run
------------

- The first layout run (``runs/build_1_2.rst``, commit a544adb) reached the GDS, and
  ``signoff run signoff/stlb.toml --record`` on it failed ``clocks`` alone (34 of 41 items):
  port registers of ``clk`` up to 69.5 ps from the mean clock arrival at SS against 62.5 ps,
  and 75.9 ps of clock slew at TT against 60 ps. Setup was met by 9.4 ps at SS and hold by
  6.5 ps at FF, and ``scan_en`` met its 4 ns budget in shift.
- The second layout run, from synthesis with the parity and TAP reset mends and the clock
  stage's branch balancing (``runs/build_1_2_second.rst``): at the clock stage the port
  registers of ``clk`` lie within 17 ps of the mean arrival and the worst clock-pin slew is
  28.4 ps at TT, both with placement parasitics. Its routed database missed setup at SS on
  285 endpoints (-134 ps), and after the ECO stage 160 remained (-98 ps), so it cannot be
  signed off and a third run is needed.
- The third layout run, from synthesis with one BIST mode flop for each way, a fifth global
  route session at SS after the last hold buffers, two repair rounds in every global route
  session and no gate cloning in the ECO (``runs/build_1_2_third.rst``): the routed database
  met setup at SS by 35 ps, as global route had, with no router violation. Its ECO stage
  added 23 hold buffers, and each corner alone on the ECO database met setup by 13.6 ps and hold
  by 24.1 ps at SS and hold by 10.1 ps at FF in the flow's timing. The sign-off command on its
  final database had not ended when this note was written.
- Bench, coverage and mutants on commit d26b504: the bench passes its 16 items, coverage
  passes, mutants 27 of 30 and 17 of 20 (*Arlberg-STLB verification*). On the RTL before the parity and TAP
  reset mends (commit e70e00d) the ``parity`` and ``mbist`` runs fail on their cases.
- ``make check-status-crossing`` passes, and fails release 1.1's crossing (a capture of 0x001).
- ``make model`` on commit 8c371fc: both models pass (1,598,492 and 2,615,939 states); the
  message model rejects a marking rule that skips entries of the invalidation's VMID.

Open
----

- Release 1.2 is not signed off. The sign-off command, the views and ``make release`` must end
  on the third run's final database.
- The floorplan check's routed estimate is 0.539 in the locked outline, against the plan's
  0.52 +- 0.005, and the miss is listed in ``signoff/pending``.
- The other open items are listed in the README.


Arlberg-STLB release 1.1.1
==========================

Release 1.1.1 is release 1.1 with the three faults of the ECO's make rules fixed, so that
``make -j 3 signoff`` can run from an empty build folder. It changes nothing in the block: no
stage input of the frozen design or of the ECO differs from release 1.1 (commit 52393e1), and
the database that ships, its views, the IDCODE (0x2571_B001) and the walker interface are
release 1.1's. The commit that adds this note is release 1.1.1.

What changed
------------

- ``eco/eco1.mk``: each logged step makes its own log folder (commit 4b34bff); in an empty
  folder the database edit found no ``build/eco1/first/logs``.
- ``Makefile``: the ECO's bad-abstract case runs after the ECO's views (commit 66772b7);
  under ``make -j 3`` it started first and found no views.
- ``eco/eco1.mk``: the second round's final stage and picture are one grouped target (commit
  7264451); under ``make -j 3`` its sub-make ran twice at once and one copy failed on a stage
  stamp.

What was run
------------

Before this commit (``runs/build_1_1.rst``, second attempt): from an empty build folder on
commit a8f0e01, release 1.0.1 rebuilt and signed off as released (SIGNOFF PASS, 27 checks) and
the ECO gave the figures of release 1.1's database; the make stopped on the third fault, and
after its fix (7264451) the rest of the target ran in the same folder: the ECO's database gave
SIGNOFF PASS under ``signoff/stlb-eco1.toml`` (28 checks; ``lock`` not applicable in the
clone), its views read back and compared clean, and the own checks passed and failed their bad
inputs.

Open
----

- When this commit was made, no uninterrupted ``make -j 3 signoff`` of it from an empty build
  folder had run. One ran after it (``runs/build_1_1.rst``, third run): 6 hours 10 minutes
  in one make with exit status 0, router peak 37.1 GB; release 1.0.1 gave SIGNOFF PASS (27
  checks) and the ECO's database SIGNOFF PASS under ``signoff/stlb-eco1.toml`` (28 checks,
  ``lock`` not applicable in the clone), both sets of views compared clean, and the own checks
  passed and failed their bad inputs. ``make release`` was not run in that build.
- The other open items of release 1.1 below stand.


Arlberg-STLB release 1.1
========================

Release 1.1 adds invalidation kind 5 to the block of release 1.0.1, as an ECO on release
1.0.1's final database. The frozen design's RTL, testbench and flow scripts are those of
release 1.0.1, and every stage stamp of its build is unchanged, so ``make`` still builds
release 1.0.1 and ``make release-1.0.1`` and ``make views-1.0.1`` still sign it off and write
its views. The database that ships is the ECO's (``build/eco1``). The commit that adds this
note is release 1.1.

What changed for the walker
---------------------------

- **Kind 5** removes every valid entry of ``ptw_inv_vmid`` that is not global, for any ASID.
  ``ptw_inv_vpn`` and ``ptw_inv_asid`` are ignored. It is ordered against fills, marks waiting
  misses stale, scans the array in 512 slots and acks exactly as kinds 2 and 3 do. Kinds 6 and
  7 still act as 4; release 1.0.x treats 5 as 4.
- **IDCODE** version 0x2 (0x2571_B001) tells release 1.1 from 1.0.x (0x1571_B001).
- Nothing else at the ports changes: the same pins, outline and abstract, timing models
  written again from the ECO's database.

What was run
------------

On the database of the release 1.0.1 build (``runs/build_1_0_1.rst``), kept in its build
folder, with this checkout's ECO stages run one after another (record ``runs/eco1_kind5.rst``):

- The frozen design's 19 stage stamps are those of the release 1.0.1 build, so ``make`` takes
  its database as current and rebuilds nothing.
- Patched testbench: ``make eco1-bench`` PASS (12 runs, 0.945 lookups per cycle, hit latency 6
  cycles); coverage 99.83% of lines and 99.66% of branches; mutants 26 of 30 and 19 of 20 (one
  drawn in the new logic, caught); ``make eco1-bench-bad``: the bench fails each of the six
  mutants of the new logic in ``tests/cases``.
- ``make model``: both protocol models pass unchanged.
- The ECO: 21 register inputs, 481 cells added and 367 removed, two rounds of the flow's ECO
  sessions and route, setup at SS from -55 ps after the first round to +6 ps.
- Sign-off of the ECO's database under ``signoff/stlb-eco1.toml``: **SIGNOFF PASS**, 29 checks
  passed, ``signoff/pending`` empty; setup +6.2 ps at SS, hold +10.0 ps at FF; ``frozen`` 7 of 7
  (ports, pins, pin order, outline, placement of every start cell but the 367 removed, clock
  tree); ``equiv`` against the golden netlist and ``rtl`` against the patched RTL pass.
- ``make release`` (the release bars) on the same database: **SIGNOFF PASS**, 30 checks passed,
  ``record`` 23 of 23 within 2% of ``runs/signoff.csv``.
- Views of the ECO's database: ``check-views`` PASS, ``compare-views`` PASS (25,920 figures,
  none optimistic), abstract pins and outline equal to release 1.0.1's.
- Own checks on the ECO's database: scan shift of all 16 chains, chain balance and lockups,
  four-state outputs after reset, SLVT share, idle power (11.0%) and the floorplan in its routed
  form pass, and each fails its bad input.
- The bench figures above come from that sign-off run (coverage 99.83% of lines and 99.66% of
  branches; mutants 26 of 30 and 19 of 20).

Open
----

- No uninterrupted ``make -j 3 signoff`` of this commit from an empty build folder was run; the
  ECO's stages ran one by one on the kept release 1.0.1 database (times in the README).
  Two later attempts from an empty folder (``runs/build_1_1.rst``) each stopped on a fault of
  the ECO's make rules, which this commit has: the edit's log folder was not made, the
  bad-abstract case started before the views, and under ``make -j 3`` the second round's
  final stage ran twice at once. Commits 4b34bff, 66772b7 and 7264451 fix them and change no
  stage input; build release 1.1 from an empty folder with 7264451 or later. In those attempts
  release 1.0.1 rebuilt and signed off as released, and the ECO gave the same figures as this
  database; there the ECO's database gave SIGNOFF PASS under ``signoff/stlb-eco1.toml`` (28 checks; ``lock`` not applicable in the clone), its views read back and compared clean, and the own checks passed and failed their bad inputs.
- The scripted ECO does not yet connect new flops to the clock tree and the scan chains; this
  patch needs none.
- ``equiv`` compares the layout with the frozen synthesis carrying the edit, not with the
  patched synthesis, which names and merges some unchanged registers otherwise; ``rtl``
  compares it with the patched RTL.


Release 1.0.1
=============

Release 1.0.1 replaces the Liberty models of release 1.0 and changes nothing in the block. Its
stage inputs are those of release 1.0 (commit 8aef264): every stage stamp of the flow holds the
same hashes, so ``make signoff`` on this commit rebuilds the same database, and the sign-off
verdict of release 1.0 stands for it. The commit that adds this note is release 1.0.1.

What changed
------------

- **Timing models.** ``make views`` writes a late and an early model for each mode (func,
  shift, capture, mbist) and corner (SS, TT, FF), 24 libraries in all
  (``stlb_MODE_CORNER_max.lib`` for ``read_liberty -max``, ``..._min.lib`` for ``-min``). They
  are measured port by port from the block's own timing of the final database: setup and
  recovery from the latest paths, hold and removal from the earliest, clock-to-output and the
  port-to-port arcs (``axi_aresetn``, and ``rst_n`` in shift) from the latest paths in the late
  library and the earliest in the early one, over grids of input and clock transitions and
  loads. They carry the block's derates and the SRAM's, and 2 ps against interpolation; the
  chip applies its own clock uncertainty.
- **Chip constraints.** ``stlb_chip.sdc`` sets the mode's test controls, no chip derate on the
  instance and the AXI two-cycle paths. *Arlberg-STLB integration notes*, section "Timing
  models", gives the margins, the AXI multicycles and their reason, and the test modes; hold at
  the block's outputs is now timed with the early models, not with the netlist.
- **Comparison that fails.** ``make compare-views`` times a chip wrapper with the models and
  the chip's stated margins against the block for every port, arc kind, mode and corner, and
  fails on any optimistic figure or on pessimism over 5% of the port's budget.
  ``make compare-views-bad`` writes release 1.0's models again and must see them fail.
- **Read-back.** ``make check-views`` reads each of the 24 libraries with OpenSTA and Yosys.
- **Records.** ``runs/views_1_0_1.rst`` (models and comparison, before and after),
  ``runs/build_1_0_1.rst`` (the whole run of this release), run times in the README from that
  run, and the plan's entry for the BIST mode flop's unbuffered net between the scan stage
  and the clock tree's repair.

What was run
------------

The release 1.0.1 build (``runs/build_1_0_1.rst``): one ``make -j 3 signoff FLOW_THREADS=14
THREADS=11`` in a fresh clone with an empty build folder on a 15-core machine with 47 GB,
started on commit df76694, whose views' scripts it replaced with those of f8ffd8d (the same as
this release's) before its views step. No stage input differs between these commits and
release 1.0.

- 138 minutes of stages to the final database, and 3 hours 14 minutes (11,657 s) for the whole
  make, with the router's peak at 36.6 GB in the ECO marker round. Sessions that developed the
  models ran beside it from placement to the ECO's first session, which slowed those stages.
- The final netlist and DEF equal those of a rebuild of release 1.0 byte for byte, and every
  stage's figures line is the same.
- ``signoff run signoff/stlb.toml -j 11 --record``: **SIGNOFF PASS**, 27 checks passed, setup
  +0.607 ps and hold +3.292 ps, ``runs/signoff.csv`` unchanged. ``lock`` was not applicable in
  the clone's folder and passed in this checkout (``--only lock``). No file that the sign-off
  reads changed, so ``make release`` was not run again, and release 1.0's verdict with the
  release bars stands.
- ``make check-views``: every view read back, the 24 libraries with OpenSTA and Yosys.
- ``make compare-views``: 25,920 figures in 12 mode and corner pairs, none optimistic, the
  largest pessimism 3.2 ps (of a 69 ps bound). ``make compare-views-bad``: release 1.0's models
  fail with 6,067 figures, up to +276 ps on early clock-to-output at SS.
- The project's own checks, each also on its bad input, in the same run.

Open
----

- The comparison holds the models against the block at one transition and load per port;
  elsewhere the tables interpolate, against which each arc carries 2 ps (1.06 ps found).
- In mbist, five chains' scan ports have no arcs (a clock gate held open by the BIST state
  passes no clock edge in OpenSTA). The shift models leave the clock gates' test enables free
  for the same reason.
- The block side of the comparison reads the block's timing as the writer does, so a fault
  common to both would not show.
- Setup at SS is met by +0.6 ps and hold at FF by +3.3 ps, as in release 1.0.
- The BIST mode flop's net is unbuffered from the scan stage to the clock stage's repair, so
  those stages' figures lines read -4 ns; planned for the next database change.

Arlberg-STLB release 1.0
========================

Release 1.0 of ``stlb`` is the skewed-associative second-level TLB as frozen at RTL commit
8d44a59, implemented flat in ASAP7 on the specification's locked outline (263.52 x 176.04 um)
and signed off by the sixth whole build. The flow scripts and constraints of that build are
those of commit 01e9a07, and the commit that adds this note is release 1.0.

Contents
--------

- RTL (``rtl/``, listed in ``design.json``), the self-checking testbench and reference model
  (``tb/``, ``model/``), and the two protocol models (``model/murphi/``).
- The flow (``flow/``), which builds every result from the committed files with
  ``make -j 3 signoff``, and the sign-off configuration with the specification's locked limits
  (``signoff/``).
- The hand-off views, made by ``make views`` from the final database into ``build/views``:
  GDS, LEF abstract, Liberty models at SS, TT and FF, the final netlist, SPEF, the constraints
  of the four modes, and the scan chain order. They are built, never committed.
- The notes for chip integration and test: *Arlberg-STLB integration notes* and
  *Arlberg-STLB test note*, with *Arlberg-STLB interface* for the ports and registers.

What was run
------------

All figures in the README come from the sixth whole build (``runs/build_sixth.rst``), made from
an empty build folder by ``make -j 3 signoff FLOW_THREADS=14 THREADS=11`` with the stage
inputs of commit 01e9a07.

- ``signoff run signoff/stlb.toml -j 11 --record`` on the final database: **SIGNOFF PASS**,
  28 checks passed, ``signoff/pending`` empty, with both outline goals met (die 46,390 um2,
  aspect 1.4969). Its figures are in ``runs/signoff.csv``.
- ``signoff run signoff/stlb.toml --release`` (``make release``) on the same database:
  **SIGNOFF PASS**, 29 checks passed (the 28 above and ``record``, whose 23 items find the
  run's main figures within 2% of ``runs/signoff.csv``), nothing open. It took 63 minutes with four
  cores beside other work.
- The project's own checks on the same database, each also run on its bad input, which it
  rejects: scan shift simulation (16 of 16 chains), chain balance and lockup latches (0.13%,
  7 latches), SLVT share (4.1%), four-state outputs after reset (0 unknown), idle power (11.0%
  with 100% of pins annotated), floorplan, and the read-back of every view (50 of 50).
- ``make compare-views``: each Liberty model's port timing against the block's own, in
  ``runs/views_release.rst``.
- The CI script (``.ci/run``, with an empty home folder) on a clean clone of commit 7cd8818,
  which differs from this one only in documents: 7 of 7 parts passed.

The whole ``make -j 3 signoff`` takes about 2.4 hours on a 15-core machine with 48 GB, with the
router's peak at 36.2 GB.

Open
----

Nothing is open in ``signoff/pending``. These are known and listed in the README:

- Setup at SS is met by +0.6 ps on the relocation paths and hold at FF by +3.3 ps.
- The Liberty models are optimistic on early clock-to-output by up to 291 ps at SS, so hold at
  the block's outputs must be checked at the chip against the netlist and SPEF.
- The block has about 104,000 placed instances, twice the specification's plan.
- The SRAM has only a typical timing view, so paths through it are estimates at SS and FF.
