Second global route, with M2 and M3 kept freer
==============================================

The first detailed route (run ``route_first``) ended its first pass with 34,093 markers, most
of them end-of-line rules on M2, where the cells' pins are reached. Its global route had used
a flat layer adjustment of 0.25 on M2 to M7 and put 344k of demand on M2.

Change
------

Global routing now has a stage and database of its own (``make grt``, ``6_grt.odb``), so that
detailed routing can be repeated without it. The layer adjustments are 0.60 on M2, 0.45 on
M3, 0.30 on M4 and 0.20 on M5 to M7. The stage ran on the clock-tree database of run
``cts_port_arrival`` with 10 threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              471184        200803           42.62%             0 /  0 /  0
    M3              869468        326867           37.59%             0 /  0 /  0
    M4              879344        340373           38.71%             0 /  0 /  0
    M5             1073444        199066           18.54%             0 /  0 /  0
    M6              956705        346752           36.24%             0 /  0 /  0
    M7              959045         29739            3.10%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1018915 um
    6_grt: wns -0.101 ns, tns -1.553 ns, hold -0.031 ns, overflow 0, ...
    6_grt_repaired: wns -0.001 ns, tns -0.001 ns, hold -0.026 ns, overflow 0, ..., instances 99427

The first attempt repaired hold here with a 15 ps margin. The resizer found 2,874 endpoints
and had not finished after 30 minutes on one thread, so it was stopped. Hold had already been
repaired with a 10 ps margin after the tree, so this stage now repairs only real misses (23
buffers).

.. list-table::
   :header-rows: 1

   * - figure
     - run ``grt_first``
     - this run
   * - M2 demand
     - 343,992
     - 200,803
   * - wire length (um)
     - 982,964
     - 1,018,915
   * - WNS before and after repair (ns, SS)
     - -0.078, -0.000
     - -0.101, -0.001
   * - hold after repair (ns, FF)
     - -0.025
     - -0.026
   * - instances after repair
     - 98,253 (before the port clock buffers)
     - 99,427

The wire is 3.7% longer and setup before repair 23 ps worse, which the repair took back. The
hold miss that is left is on the ports from ``axi_aresetn``, for the ECO stage.
