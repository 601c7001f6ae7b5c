First detailed route
====================

The routing stage ran on the clock-tree database of run ``cts_first`` (CANDIDATES = 8) with 8
threads. Its global route and repair are in the run record *First global route*. This record
covers what followed. Detailed routing was stopped in its second iteration, so the run left no
routed database, GDS or layout picture.

Hold before detailed routing
----------------------------

The hold figures of the stage are the worst over both loaded corners, which is FF for every
hold path seen. Hold repair at global route stopped with the same four paths left::

    final |  0 | 130 | 0 | +0.0% | -25.294 | -88.915 | axi_arready
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

All four run from ``axi_aresetn`` to an AXI ready or valid output, without a register, and the
resizer's hold repair leaves paths from an input port to an output port alone. The stage's
first limit on hold before detailed routing (-10 ps) stopped the first attempt there. The limit
is now -30 ps, and the ECO stage puts plain buffers in front of the port buffers of such
outputs. The same run showed that ``-hold_margin`` is read in the kit's time unit, picoseconds,
so the 0.02 given then was 0.02 ps. The stages now give 20 ps (10 ps in the ECO).

Detailed route
--------------

The first iteration took 44 minutes and 33 GB, and ended with::

    [INFO DRT-0199]   Number of violations = 34093.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5 ...
    EOL                  0      0   2257      0    383      0    219      0      5
    Metal Spacing      123      0    779      0   1678      0    339      0     18
    Recheck             12      0   4786      0   3256      0    918      0    176
    Short                0      1   3264    128    689     16    395     12     49
    eolKeepOut           0      0  11772      0   1347      0    914      0     33
    Total wire length = 817499 um.

Most markers are end-of-line rules on M2. The second iteration advanced 10% every five
minutes, which put a routed database some hours away, so it was stopped.

.. list-table::
   :header-rows: 1

   * - figure
     - global route, repaired
     - detailed route, first iteration
   * - router violations
     - not routed
     - 34,093
   * - wire length (um)
     - 982,964 (estimate)
     - 817,499
   * - run time (min)
     - 2.5 for the route
     - 44

Not run: the antenna check, extraction, the ECO, fill, GDS, views and the layout picture. The
next attempt should lower the M2 load, which the end-of-line markers point at, and judge the
change at global route and in the first detailed iteration.
