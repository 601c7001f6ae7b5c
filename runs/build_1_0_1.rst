Release 1.0.1 build: one make from an empty build folder
=========================================================

The release 1.0.1 build is one invocation of ``make -j 3 signoff FLOW_THREADS=14 THREADS=11``
in a fresh clone with an empty build folder on a 15-core machine with 47 GB, from
01:44:17 to 04:58:34 UTC (11,657 s, 3 hours 14 minutes; peak 36.6 GB, in the ECO marker round). Nothing stopped or restarted it. Its time and peak memory
figures are those in the README and the release note.

- It started on commit df76694. At 03:01:53, while the detailed route ran, the clone's files
  moved to commit f8ffd8d, whose timing model writer and comparison it then ran in its views
  step (04:03 on). The two commits differ only in the views' scripts (``flow/lib/views.tcl``,
  ``flow/lib/timing_model.tcl``, ``flow/lib/final_session.tcl``, ``scripts/check_views.tcl``,
  ``scripts/compare_views.tcl``) and in documents, none of them a stage input, and the later
  commits up to release 1.0.1 add only documents and run records. Every stage stamp of f8ffd8d
  and of release 1.0.1 equals release 1.0's (18 of 18, below).
- From 01:45 to 03:17, sessions of two to six threads that developed the models ran beside it
  on the database of an earlier rebuild of release 1.0 (below). They overlapped every stage
  from placement to the ECO's slow session, so those stages' times are longer than on an idle
  machine: placement took 358 s here against 221 s in the sixth build.

Stages
------

Each stage's time and peak memory come from the flow's log line
(``runs/stage_times.csv``, build ``release_1_0_1``, ``scripts/stage_times.py``):

=================================================== ========== ===========
stages                                              time       peak memory
=================================================== ========== ===========
synthesis, floorplan, placement, scan, clock tree   14.9 min   2.1 GB
global route, four sessions                         32.9 min   2.6 GB
detailed route                                      36.1 min   36.1 GB
ECO sessions, ECO route of 8 nets, marker round     49.9 min   36.6 GB
final stage, GDS, picture                           4.0 min    3.9 GB
sign-off command (``-j 11``), beside the views      38.2 min   10.9 GB
views: 12 model and 4 constraint sessions           49 min     2.4 GB
read-back, comparison, release 1.0's models         6 min      2.0 GB
=================================================== ========== ===========

The stages add up to 137.7 minutes to the final database (04:02). The views step then ran
from 04:03 to 04:52, three model sessions at a time with two threads each, and the comparison
and its bad input to 04:58; the sign-off command ran beside them from 04:03 to 04:41.

The scan stage's figures line reads -4.19 ns of setup and the clock stage's before its repair
(``5_cts_tree``) -3.99 ns. Both come from the BIST mode flop ``u_mbist.active_q``, whose output
carries 372 loads and 360 fF with no buffer from the scan stage's flop swap to the clock stage's
repair (4.68 ns of slew at its loads, ``4_scan.electrical``), on paths to the SRAMs' write
data. The placed and scan stages' timing is not meaningful for that net; the clock stage meets
it (``5_cts``: wns 0.000 ns). The plan's section "Next database change" carries the fix to the
next build that changes the database.

The same database
-----------------

The final netlist and DEF of this build are byte for byte those of a rebuild of release 1.0
(commit 8aef264) made earlier on the same machine with the same command, and the SPEF differs
only in its ``*DATE`` line. The figures lines from placement to the final stage are the same
in both, to the last digit. The sign-off run of this build:

``SIGNOFF PASS stlb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``. The ``lock`` check compares the limits with a lock folder beside the checkout, which
the clone's folder does not have; run in this checkout (``signoff run --only lock``) it passed,
2 of 2 items. The run wrote setup +0.607 ps and hold +3.292 ps, and ``runs/signoff.csv`` was
unchanged by its ``--record``. Every own check passed and rejected its bad input in the same
run.

Stamps
------

In a clean clone of f8ffd8d, the stamp of each of the 18 flow stages (synthesis to the layout
picture) was written with ``make FLOW_BUILD=... STAGE.inputs`` and compared with the stamps of
the rebuild of release 1.0: all 18 are equal, so ``make signoff`` on f8ffd8d, and on release
1.0.1 after it, rebuilds no stage.

Views and own checks
--------------------

``runs/views_1_0_1.rst`` records the views step: 24 models, every view read back, the
comparison passing 25,920 figures with none optimistic and release 1.0's models failing it.
