First global route
==================

The route stage (``make route``) ran on the clock-tree database of run ``cts_first``
(CANDIDATES = 8), in a scratch build folder at 8 threads. Global routing used M1 to M7 only and
ended without overflow in 2.5 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              960355        343992           35.82%             0 /  0 /  0
    M3             1274724        393165           30.84%             0 /  0 /  0
    M4              983171        298718           30.38%             0 /  0 /  0
    M5             1062285        104731            9.86%             0 /  0 /  0
    M6              836700        249004           29.76%             0 /  0 /  0
    M7              836648          8595            1.03%             0 /  0 /  0
    Total          5953883       1398205           23.48%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 982964 um

Timing with global-route parasitics in mode ``func``, before and after the stage's
repair (which added 24 buffers and resized 6 cells)::

    6_grt: wns -0.078 ns, tns -1.246 ns, hold -0.019 ns, overflow 0, ... instances 98253
    6_grt_repaired: wns -0.000 ns, tns -0.000 ns, hold -0.025 ns, overflow 0, ... instances 98407

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (``cts_first``)
     - global route, repaired
   * - WNS / TNS (ns)
     - 0.000 / 0.000
     - -0.000 / -0.000
   * - worst hold (ns)
     - -0.018
     - -0.025
   * - overflow
     - not routed
     - 0
   * - instances
     - 98,253
     - 98,407

Setup is at SS. The hold figure is the worst over both loaded corners, which was FF on every
hold path read; the other modes were not read at this stage. The detailed route of this
database is recorded in *First detailed route*. No DRC count, GDS, IR drop or sign-off figure
exists yet.
