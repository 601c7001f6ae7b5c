Release 1.1 build: make from an empty build folder
===================================================

This record is of the whole build of release 1.1 from an empty build folder with one
``make -j 3 signoff``. Three runs were made, each in a fresh clone on a 15-core machine with
47 GB with nothing else running on it (a memory sampler read ``free`` every 30 s; documents
were edited in another checkout).

- The third, of release 1.1.1 (commit 0ce0a9e), ran through in one make with exit status 0;
  its record follows, and the README's time and memory figures are its own.
- The second, on commit a8f0e01 on a newly set-up machine, stopped in the ECO's second round,
  where two copies of one sub-make raced (fixed in 7264451); the rest of the target ran after
  the fix in the same folder.
- The first, on the release 1.1 commit 52393e1, stopped at the ECO's database edit (fixed in
  4b34bff) and at the ECO's bad-abstract case (fixed in 66772b7).

Commits a8f0e01, 7264451 and 0ce0a9e differ from 52393e1 only in those make rules
(``eco/eco1.mk``, ``Makefile``) and in documents and run records; no stage input of the
frozen design or of the ECO differs.

Third run: release 1.1.1, commit 0ce0a9e
----------------------------------------

``make -j 3 signoff FLOW_THREADS=14 THREADS=11`` in a fresh clone of commit 0ce0a9e with an
empty build folder, on the machine of the second attempt, from 02:53:28 UTC to 09:04:21 UTC
(22,253 s, 6 hours 10 minutes) in one make, exit status 0. GNU time gave the largest
process as 37.1 GB, the router's, and the sampler's highest reading of used memory on the
machine was 37.9 GB (07:32:06, in the ECO's first route). The second attempt's build folder stood on the same
disk, untouched, and was compared with this one after the run.

Stage times (``runs/stage_times.csv``, build ``release_1_1_third``, from
``scripts/stage_times.py``):

=================================================== ============== ===========
stages                                              time           peak memory
=================================================== ============== ===========
synthesis, floorplan, placement, scan, clock tree   14.3 min       2.1 GB
global route, four sessions                         38.7 min       2.6 GB
detailed route                                      38.2 min       36.2 GB
ECO sessions, ECO route of 8 nets, marker round     53.9 min       36.8 GB
final stage, GDS, picture                           4.3 min        3.9 GB
sign-off command (``-j 11``), beside the views      39.9 min       11.0 GB
views, read-back, comparison, own checks            61 min (a)     2.4 GB
ECO: patched synthesis, cone comparison, edit       85 s, 38 s     1.8 GB
ECO first round: ECO sessions, ECO route            4.4, 42.2 min  37.1 GB
ECO second round: ECO sessions, ECO route           4.0, 38.9 min  37.1 GB
ECO marker round                                    18.7 min       36.4 GB
ECO final stage, GDS, pictures                      3.1 min        3.9 GB
ECO's sign-off command (``-j 11``), beside views    38.3 min       13.1 GB
ECO's views, read-back, comparison, own checks      47 min (a)     2.4 GB
=================================================== ============== ===========

(a) Wall time from the end of the final stage to the end of the part; the sessions ran side by
side with the sign-off command.

Release 1.0.1's part: the stages to the final database took 149 minutes (05:19:07; picture
05:22:52), and its sign-off command ran from about 05:23 to 06:02:48 and its views,
comparison and own checks to 06:23:50: 3 hours 30 minutes. The ECO ran from 06:23:50 to its
picture of the new cells at 08:17:37 (114 minutes), and the ECO's sign-off, views and own checks
from 08:17:37 to 09:04:21 (47 minutes).

Most stages took about as long as in the second attempt (detailed route 2,291 s against
2,309 s, global route 2,321 s against 2,421 s, the ECO's routes 2,530 and 2,334 s against
2,412 and 2,303 s). The sessions that ran side by side took longer: release 1.0.1's sign-off
command 2,394 s against 1,953 s, its 19 view sessions 9,835 s against 7,747 s in sum, and
release 1.0.1's ECO route and marker round 1,506 and 1,475 s. The cause was not looked into.

What it gave:

- Release 1.0.1: every figures line of the 19 stages is the second attempt's. Its sign-off,
  ``signoff run signoff/stlb.toml -j 11 --record``: ``SIGNOFF PASS stlb: 27 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, setup +0.607 ps and
  hold +3.292 ps. Its views read back (``check-views``) and ``compare-views`` passed 25,920
  figures with none optimistic; the bad abstract and release 1.0's models (6,067 figures beyond
  the rules) failed. The own checks passed and each failed its bad input: SLVT 4.1%, 16 chains
  of 750 to 751 flops (0.13%) with 7 lockup latches, scan shift 16 of 16, xprop 0 unknown, idle
  power 11.0% (1.800 of 16.300 mW), floorplan.
- The ECO: 21 register inputs, 481 cells added and 371 removed in the netlist edit, as before;
  every figures line of both rounds, the marker round and the final stage is the second
  attempt's (second round +0.006 ns and 163 markers, 74 after the marker round, 104,271
  instances).
- The ECO's sign-off, ``signoff run signoff/stlb-eco1.toml -j 11 --record``: ``SIGNOFF PASS stlb-eco1: 28 passed; not
  applicable: lock, antenna, rebuilt, levels, faults, record``, setup +6.157 ps and hold
  +9.985 ps, ``frozen`` 7 of 7, ``goals`` 12 of 12, ``equiv`` 6 of 6 and ``rtl`` 7 of 7.
  ``lock`` is not applicable in a clone without the lock folder beside it, as in the earlier
  builds; in the ECO's development build it passed (29 checks).
- The ECO's views read back (``check-views``); ``compare-views`` passed 25,920 figures with
  none optimistic; the abstract's outline and 541 pins equal release 1.0.1's
  (``compare_abstracts``), and the bad-abstract case then failed on ``l1_req_valid``. The own
  checks on the ECO's database passed and each failed its bad input: SLVT 4.1%, 16 chains of
  750 to 751 flops with 7 lockup latches, scan shift 16 of 16, xprop 0 unknown, idle power
  11.0% (1.800 of 16.400 mW), floorplan in its routed form; the bench failed each of the six
  mutants of the new logic.
- ``runs/signoff.csv`` was left unchanged by both ``--record`` runs.
- Byte for byte against the second attempt's build: release 1.0.1's final netlist, DEF and scan chain
  order, and the ECO's final netlist, DEF, scan chain order, edit list, patched synthesis,
  golden netlist and test note are equal, and so are all 36 stage stamps. The two GDS files
  differ (1,448 and 1,086 bytes, the first at byte 16, where the library header's dates
  stand); the differences were not traced further.


Second attempt: commit a8f0e01
------------------------------

``make -j 3 signoff FLOW_THREADS=14 THREADS=11`` in a fresh clone of commit a8f0e01 with an
empty build folder, on a machine set up anew (no build folder of earlier sessions was left),
started at 20:40:41 UTC.

Release 1.0.1's part
~~~~~~~~~~~~~~~~~~~~

=================================================== ========== ===========
stages                                              time       peak memory
=================================================== ========== ===========
synthesis, floorplan, placement, scan, clock tree   13.7 min   2.1 GB
global route, four sessions                         40.4 min   2.6 GB
detailed route                                      38.5 min   36.2 GB
ECO sessions, ECO route of 8 nets, marker round     48.4 min   36.4 GB
final stage, GDS, picture                           3.2 min    3.9 GB
sign-off command (``-j 11``), beside the views      32.6 min   10.3 GB
views: 12 model and 4 constraint sessions           43 min     2.4 GB
read-back, comparison, release 1.0's models         6 min      1.9 GB (a)
=================================================== ========== ===========

(a) The peak of the three sessions that write release 1.0's models for the comparison's bad
input; the read-back and the comparison themselves have no time file.

The stages add up to 144.1 minutes; the final database stood at 23:04:53. The sign-off command ran
from 23:04:54 to 23:37:27, and the views, their comparison and the own checks beside it to
23:53:48: release 1.0.1's part took 3 hours 13 minutes. Most stages took 3 to 25% longer than in the
earlier attempt on the earlier machine (detailed route 2,309 s against 2,157 s, global route's
last session 1,056 s against 998 s), and the final stage 2% less. The stages are the same and
ran at the same thread count, so the machine is the likely cause; that was not looked into
further.

What it gave, and what it was compared with (the build kept from earlier sessions was lost
with the earlier machine, so no file was compared byte for byte with it):

- Every figures line of global route equals the one that ``runs/build_sixth.rst`` gives for the
  release 1.0 database, and those of the scan stage, the clock stage and the final stage equal
  the rows ``scan_1_0_1``, ``cts_tree_1_0_1`` and ``final_1_0_1`` of ``runs/runs.csv``
  (final: setup +0.001 ns, hold -0.027 ns, 24,093.2 um2, 104,115 instances before fill).
- Its sign-off, ``signoff run signoff/stlb.toml -j 11 --record``: ``SIGNOFF PASS stlb: 27
  passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, setup
  +0.607 ps and hold +3.292 ps, and its ``--record`` left ``runs/signoff.csv`` unchanged: all
  21 figures it writes equal release 1.0.1's. ``lock`` is not applicable in a clone without
  the lock folder beside it, as in the earlier builds.
- Its views (24 models, 4 constraint files), read back by ``make check-views``, and
  ``make compare-views`` passing 25,920 figures with none optimistic; ``check-views-bad`` and
  ``compare-views-bad`` (release 1.0's models, 6,067 figures beyond the rules) failed.
- The own checks on its database, each passing and each failing its bad input: SLVT 4.1%, 16
  chains of 750 to 751 flops (0.13%) with 7 lockup latches, scan shift 16 of 16, xprop 0
  unknown, idle power 11.0% (1.800 of 16.300 mW), floorplan.

The ECO's part
~~~~~~~~~~~~~~

The patched synthesis (76 s), the cone comparison and the golden netlist ran from 23:53:49,
and the database edit ended at 23:55:50 (32 s); the log folder that stopped the first attempt
there was made (4b34bff). The first round:

=================================================== ========== ===========
step                                                time       peak memory
=================================================== ========== ===========
ECO sessions (parasitics, SS, FF)                   3.4 min    2.4 GB
ECO route                                           40.2 min   36.9 GB
=================================================== ========== ===========

Its figures line, ``6_eco: wns -0.055 ns, tns -0.108 ns, hold -0.027 ns, drc 176, design area
24104.2 um2, instances 104261``, is the first round's line of the ECO's development build
(``runs/eco1_kind5.rst``).

At 00:39:25, as the second round began, the make stopped its ECO part on a third fault of the make rules::

    mv: cannot stat 'build/eco1/eco_parasitics.inputs.new': No such file or directory
    make[2]: *** [flow/flow.mk:40: build/eco1/eco_parasitics.inputs] Error 1
    make[1]: *** [eco/eco1.mk:91: build/eco1/6_final.gds] Error 2
    make[1]: *** Waiting for unfinished jobs....

The rule for the second round's final stage had two plain targets, ``6_final.gds`` and
``stlb_route.png``, with one recipe, a sub-make that makes both. The signoff target's
``make eco1`` runs under the top make's ``-j 3``, so make ran that recipe once for each target,
at the same time: two sub-makes wrote the same stage stamp, and the one whose ``mv`` found the
file gone stopped. In the first attempt ``make eco1`` had run after the stop without ``-j``,
and in the ECO's development the stages ran one by one, so the fault did not show. Commit
7264451 makes the two files one grouped target (``&:``); ``make -n -j 3 eco1`` from an empty
folder prints the sub-make twice with the old rule and once with the new one.

The other sub-make went on with the second round and the final stage, alone, and the top
make waited for it and then stopped at 01:44:45 (exit status 2) after 18,263 s, 5 hours 4
minutes; GNU time gave its largest process as 36.9 GB, the router's, and the memory sampler's
highest reading of used memory on the machine was 37.5 GB. The second round and final stage:

=================================================== ========== ===========
step                                                time       peak memory
=================================================== ========== ===========
ECO sessions (parasitics, SS, FF)                   3.7 min    2.4 GB
ECO route                                           38.4 min   36.7 GB
marker round                                        20.3 min   36.4 GB
final stage, GDS, picture                           3.2 min    3.9 GB
=================================================== ========== ===========

The ECO took 111 minutes, from the patched synthesis to the routed picture (01:45:04). Every
figures line of both rounds and of the marker round equals the table in
``runs/eco1_kind5.rst`` (second round +0.006 ns, 163 markers, 104,271 instances; after the
marker round 74 markers), and the cone comparison gave the same 21 register inputs and 481
added cells.

Continuation after the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clone was moved to commit 7264451 (the fix alone), and the rest of the signoff target
ran as its recipe gives it, from 01:45:14: ``make -j 3 eco1``, which found the two rounds
current and made the picture of the new cells, then ``make -j 3 eco1-signoff eco1-views-all
eco1-checks``, with ``FLOW_THREADS=14 THREADS=11``.

The continuation ended at 02:33:11 with exit status 0, after 48 minutes (``make -j 3 eco1``
14 s; the rest 2,863 s). The machine's used memory peaked at 34.3 GB in it (sign-off command,
views and mutant benches side by side). It gave:

- The ECO's sign-off, ``signoff run signoff/stlb-eco1.toml -j 11 --record`` (2,233 s, 13.7 GB):
  ``SIGNOFF PASS stlb-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults,
  record``, with setup +6.157 ps and hold +9.985 ps, ``frozen`` 7 of 7, ``goals`` 12 of 12,
  ``equiv`` 6 of 6 and ``rtl`` 7 of 7; its ``--record`` left ``runs/signoff.csv`` unchanged,
  so its 21 figures equal those of the signed-off release 1.1 database. ``lock`` is not
  applicable in the clone, as above; in the ECO's development build it passed (29 checks).
- The ECO's views (24 models, 4 constraint files) read back by ``check-views``;
  ``compare-views`` passing 25,920 figures with none optimistic; the abstract's outline and
  541 pins equal to release 1.0.1's (``compare_abstracts``); and, after them, the bad-abstract
  case failing on ``l1_req_valid`` on the south edge, as 66772b7 orders it.
- The own checks on the ECO's database, each passing and failing its bad input: SLVT 4.1%, 16
  chains of 750 to 751 flops with 7 lockup latches, scan shift 16 of 16, xprop 0 unknown, idle
  power 11.0% (1.800 of 16.400 mW), floorplan in its routed form; the bench failed each of the
  six mutants of the new logic.

So every step of the signoff target has now run from an empty folder, in two makes. From
20:40:41 to 02:33:11, with 29 s between the two, the target took 5 hours 52 minutes; the
largest process was the router at 36.9 GB and the machine's used memory peaked at 37.5 GB.
The third run (above) is the uninterrupted make.



First attempt: commit 52393e1
------------------------------

First make: release 1.0.1 and its sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j 3 signoff FLOW_THREADS=14 THREADS=11`` in a fresh clone of release 1.1 (commit
52393e1) with an empty build folder ran from 14:35:39 to 17:33:56 UTC (10,697 s, 2 hours 58
minutes) and stopped with an error:

::

    FLOW_BUILD=build/eco1/first ECO_START=build/stlb/6_final.odb ... eco/apply_cones.tcl > build/eco1/first/logs/6_eco1_edit.log
    /bin/bash: line 1: build/eco1/first/logs/6_eco1_edit.log: No such file or directory
    make: *** [Makefile:29: signoff] Error 2

The ECO's logged steps made ``build/eco1/logs`` but not the folder of their own log, and the
database edit logs into ``build/eco1/first/logs``. In the build where the ECO was developed
that folder already stood, so the fault did not show. Commit 4b34bff makes each logged step
create its log's folder; it changes no stage input.

Before the stop, the first make had done all of release 1.0.1's part:

- Every stage from synthesis to the layout picture, at 14 threads. The final netlist
  (``6_final.v``), DEF (``6_final.def``) and scan chain order are byte for byte those of the
  release 1.0.1 build kept from earlier sessions (``runs/build_1_0_1.rst``), every figures line
  of the 19 stages is the same, and the 19 stage stamps are equal. So the frozen design
  rebuilds with the same stamps.
- Its sign-off, ``signoff run signoff/stlb.toml -j 11 --record``: ``SIGNOFF PASS stlb: 27
  passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, setup
  +0.607 ps and hold +3.292 ps, as in release 1.0.1. Its ``--record`` left
  ``runs/signoff.csv`` unchanged. ``lock`` is not applicable in a clone without the lock
  folder beside it, as in the release 1.0.1 build.
- Its views (24 models, 4 constraint files), read back by ``make check-views``, and
  ``make compare-views`` passing 25,920 figures with none optimistic; the bad inputs failed.
- The own checks on its database, each passing and each failing its bad input (SLVT 4.1%,
  16 chains within 0.13%, scan shift 16 of 16, xprop 0 unknown, idle power 11.0%, floorplan).
- The ECO's patched synthesis (69 s), the cone comparison and the golden netlist. The edit
  list and the golden netlist are byte for byte those of the ECO's development build.

Its stage times (``runs/stage_times.csv``, build ``release_1_1``, from
``scripts/stage_times.py``):

=================================================== ========== ===========
stages                                              time       peak memory
=================================================== ========== ===========
synthesis, floorplan, placement, scan, clock tree   11.7 min   2.1 GB
global route, four sessions                         37.4 min   2.6 GB
detailed route                                      36.0 min   36.5 GB
ECO sessions, ECO route of 8 nets, marker round     43.3 min   36.7 GB
final stage, GDS, picture                           3.3 min    3.9 GB
sign-off command (``-j 11``), beside the views      30.2 min   10.6 GB
views: 12 model and 4 constraint sessions           42 min     2.4 GB
read-back, comparison, release 1.0's models         5 min      1.9 GB (a)
=================================================== ========== ===========

(a) The peak of the three sessions that write release 1.0's models for the comparison's bad
input; the read-back and the comparison themselves have no time file.

The stages add up to 131.7 minutes to the final database (16:44:30). The views, their
comparison and the own checks then ran side by side to 17:32:30, and the sign-off command
beside them from 16:47 to 17:17. Global route's last session took 998 s against 789 s in the
release 1.0.1 build, which had other runs beside it; the other stages were as fast or faster.

Second make: the ECO and its sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same build folder, on commit 4b34bff, the rest of the signoff target ran as its recipe
gives it: ``make eco1 FLOW_THREADS=14 THREADS=11``, then ``make -j 3 eco1-signoff
eco1-views-all eco1-checks FLOW_THREADS=14 THREADS=11``, from 18:04:02 UTC. The ECO's
steps took (build ``release_1_1``, commit 4b34bff, in ``runs/stage_times.csv``):

=================================================== ==================== ===========
step                                                time                 peak memory
=================================================== ==================== ===========
patched synthesis, cone comparison, edit            69 s, 12 s, 33 s     1.8 GB
first round: ECO sessions, ECO route                3.8 min, 45.1 min    37.4 GB
second round: ECO sessions, ECO route               4.1 min, 40.3 min    36.8 GB
marker round                                        21.2 min             36.9 GB
final stage, GDS, pictures                          3.5 min              3.9 GB
=================================================== ==================== ===========

(The synthesis and cone comparison ran in the first make, 17:32:30 to 17:33:51; the edit and
the rest in the second, to 20:02:45.) At 14 threads, where the ECO's development build had
12, every figures line of the ECO's stages is the same, and the final netlist, DEF and scan
chain order are byte for byte those of the database that was signed off under
``signoff/stlb-eco1.toml`` (SIGNOFF PASS, 29 checks) and by ``make release`` (30 checks),
as are the edit list and the golden netlist.

The ECO's step 2 then failed at 20:04 on a second fault of the make rules: ``eco1-views-all``
ran ``eco1-views`` and ``eco1-views-bad`` in one sub-make, so under ``-j 3`` the bad-abstract
case started first and found no views (``no files matched glob pattern``). Commit 66772b7 runs
them one after the other. The ECO's sign-off command and own checks went on beside it; they
were stopped at 20:08 UTC, before they ended, so that this record could land within the
session. By then the sign-off command had passed ``size``, ``structure``, ``design`` and
``frozen`` (7 of 7 items); nothing had failed. So from this build there is no sign-off verdict,
no views and no own checks of the ECO's database; those of the byte-identical database are in
``runs/eco1_kind5.rst``.

What the first attempt showed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- From an empty folder, the frozen design rebuilds byte for byte with the same stamps and signs
  off as before, and the ECO reproduces the signed-off release 1.1 database byte for byte.
- ``make -j 3 signoff`` of the release commit did not run through: two faults of the ECO's make
  rules, both met only in an empty folder, stopped it. Both are fixed (4b34bff, 66772b7); the
  second fix was not run.
- By the stage times above, one uninterrupted run takes about 6 hours: 132 min to release
  1.0.1's database, 48 min for its sign-off, views and checks, 120 min for the ECO and about
  45 min for the ECO's sign-off, views and checks (45 min in ``runs/eco1_kind5.rst``). Its
  whole time and peak memory are therefore still not measured; the router's peak in these
  stages was 37.4 GB (the ECO's first route).
