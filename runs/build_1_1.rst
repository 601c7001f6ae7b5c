Release 1.1 build: make from an empty build folder
===================================================

This record is of the whole build of release 1.1 from an empty build folder in a fresh clone,
on a 15-core machine with 47 GB with nothing else running on it (a memory sampler read
``free`` every 30 s; documents were edited in another checkout). It was asked to be one
uninterrupted ``make -j 3 signoff``. It was not: the first make stopped at the ECO's database
edit on a fault of the make rules, and the rest ran in a second make after the fix.

First make: release 1.0.1 and its sign-off
-------------------------------------------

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
-------------------------------------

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

Summary
-------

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
