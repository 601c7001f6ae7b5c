Global route with one corner a session, on the new power grid
==============================================================

The last whole sign-off run (``runs/signoff_first.rst``) missed setup by 17.5 ps, hold by
16.4 ps at SS and 7.6 ps at FF, the shift-mode bound of the AXI reset paths by 18.7 ps, and the
slew limit at one reset-bypass inverter with 73 loads. The ECO sessions repaired all of these
in their own timing, but their route on the routed database did not finish
(``runs/eco_second.rst``). The same repairs now run at global route, where the router has
nothing to keep.

Changes
-------

- ``flow/stlb/pdn.tcl``: M9 straps 6.4 um wide (were 1.6 um), centres 8 um apart as before;
  M8 carries pairs of 2.0 um straps at a pitch of 8.4 um (was one pair of 1.6 um every
  25 um). A query of the floorplan database read 5 M9 straps of 6.4 um and 21 M8 straps of
  2.0 um on each supply. The floorplan stage printed no PDN warning.
- ``flow/stlb/repair.tcl``, ``grt_slow.tcl`` and ``grt_fast.tcl``: global route and its repair
  run in two sessions. The first loads SS alone: global route, ``repair_design`` with
  ``scan_mode`` free, setup with a 20 ps margin, hold with a 10 ps margin. The second loads FF
  alone: global route again (the router's state is not in the database), the hold buffers on
  the ``axi_aresetn`` to ready and valid paths removed, hold with a 10 ps margin.
- The ECO sessions repair setup or hold only when their corner misses on the routed database,
  and the ECO route keeps the routed database when no net changed.

The build started from an empty ``build/``. Synthesis, floorplan, placement, scan and the
clock tree ran as before (8 threads; 207, 29, 622, 212 and 1,047 s); the scan and tree figures
equal those of the earlier build (``4_scan``: 94,521 instances; ``5_cts``: WNS 0.000 ns, hold
-0.018 ns, 99,264 instances).

Figures
-------

From ``build/stlb/logs/6_grt_slow.log`` and ``6_grt.log`` (8 threads, 646 and 649 s)::

    6_grt_slow_start: wns -0.102 ns, tns -0.996 ns, hold 0.007 ns, overflow 0, ... instances 99264
    [INFO RSZ-0034] Found 61 slew violations.
    [INFO RSZ-0038] Inserted 112 buffers in 61 nets.
    [INFO RSZ-0094] Found 71 endpoints with setup violations.
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    6_grt_slow: wns 0.020 ns, tns 0.000 ns, hold 0.011 ns, overflow 0, ... instances 99385

    6_grt_fast_start: wns 0.200 ns, tns 0.000 ns, hold -0.010 ns, overflow 0, ... instances 99385
    repair: 10 hold buffers on the AXI reset paths: hold14630 hold14631 ...
    [INFO RSZ-0046] Found 203 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 205 hold buffers.
    6_grt: wns 0.200 ns, tns 0.000 ns, hold 0.006 ns, overflow 0, ... instances 99580

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              471193        201056           42.67%             0 /  0 /  0
    M3              869468        329715           37.92%             0 /  0 /  0
    M7              959555         29563            3.08%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1023037 um

Each line's slack is that session's own corner: setup and hold at SS in the first, setup and
hold at FF in the second. The SS session's repair with ``scan_mode`` free found 61 slew
violations, which the flow's timing (``scan_mode`` at 0) had not seen. The FF session ended
4 ps short of its 10 ps hold margin, with no endpoint below zero.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``grt_second``
     - this run
   * - setup at the end of the stage
     - -0.001 ns (both corners loaded)
     - +0.020 ns (SS alone)
   * - hold at the end of the stage
     - -0.026 ns (both corners loaded)
     - +0.011 ns (SS alone), +0.006 ns (FF alone)
   * - instances
     - 99,427
     - 99,580
   * - overflow
     - 0
     - 0
