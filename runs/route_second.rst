Second detailed route: clean
============================

The routing stage (``make route``) ran on the global-route database of run ``grt_second``
with 10 threads. It is the first detailed route of the block that finished.

Passes
------

The router's first pass ended with 23,740 markers, against 34,093 in run ``route_first``,
most of them still end-of-line rules on M2::

    [INFO DRT-0199]   Number of violations = 23740.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4 ...
    EOL                  0      0   1005      0    124      0    144
    Short                0      1   1206     36    223     10    378
    eolKeepOut           0      0   8259      0    446      0    683
    [INFO DRT-0267] cpu time = 04:52:42, elapsed time = 00:31:35, memory = 31009.73 (MB), peak = 33085.46 (MB)

The following passes cleared them::

    pass                  markers after   minutes
    first                 23,740          31.6
    1st optimization       2,827          41.0
    2nd optimization       1,788          23.7
    3rd optimization          24          11.7
    4th to 6th                 2 to 0      about 3
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 829928 um.
    Total number of vias = 1012141.

Detailed routing took about two hours with a peak of 35 GB. The M2 load that the global route
adjustments took away (run ``grt_second``) shortened the first pass by a quarter and let the
router converge. Wire per layer after routing, in um: M2 109,369, M3 194,344, M4 201,348,
M5 109,433, M6 198,463, M7 16,968. M8 and M9 carry only the grid.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``route_first``
     - this run
   * - markers after the first pass
     - 34,093
     - 23,740
   * - first pass (min, threads)
     - 44, 8
     - 31.6, 10
   * - markers at the end
     - not reached (stopped)
     - 0
   * - wire length (um)
     - 817,499 after the first pass
     - 829,928

The antenna check, extraction and the timing of the routed database follow in the same
stage. They are reported by the ECO stage and the sign-off run.
