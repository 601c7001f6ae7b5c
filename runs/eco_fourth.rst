Third whole build: the 2.0 um M9 grid to detailed route, and an ECO route stopped by DRT-1231
=============================================================================================

One ``make -j 3 signoff FLOW_THREADS=14 THREADS=11`` on commit 31ee339, from the synthesized
netlist of the earlier build (synthesis inputs unchanged). Every later stage ran again, since
the floorplan's grid changed (two 2.0 um M9 straps of each net under every bump column,
commit bba581e), with the slew and capacitance margin of 20% at global route (commit b05f0f7)
and the ECO fix of commit 84c4a85. Times with 14 threads: floorplan 18 s, placement 829 s,
scan 212 s, clock tree 799 s, global route 746 s (SS) and 500 s (FF), detailed route 5,332 s,
ECO parasitics 59 s, ECO SS 138 s, ECO FF 104 s. The ECO route stopped after 41 minutes, and
make stopped with it.

Global route
------------

The SS session found 205 slew violations at the margin with ``scan_mode`` free (311 buffers in
172 nets, 72 cells resized), 69 setup endpoints and 1 hold endpoint, and after its second slew
repair 2 more slew nets. The FF session removed the 10 hold buffers of the AXI reset paths and
inserted 277 hold buffers at 265 endpoints::

    6_grt_slow_start: wns -0.102 ns, tns -0.996 ns, hold 0.007 ns, overflow 0, ... instances 99264
    6_grt_slow: wns 0.020 ns, tns 0.000 ns, hold 0.011 ns, overflow 0, ... instances 99588
    6_grt: wns 0.204 ns, tns 0.000 ns, hold 0.010 ns, overflow 0, ... instances 99855

(``6_grt`` is the FF session: its setup is the fast corner's.)

Detailed route
--------------

The router took 80 minutes (pin access included) at a peak of 38.6 GB; markers after each pass
23,521, 2,471, 1,540, 26, 1, 1, 0; 826,154 um of wire. The ECO sessions read its extracted
parasitics one corner each::

    6_eco_slow_start: wns -0.000 ns, tns -0.000 ns, hold -0.001 ns, ...   (SS)
    6_eco_fast_start: wns 0.210 ns, tns 0.000 ns, hold -0.005 ns, ...    (FF, after the SS edits)

Detailed route lost 20 ps of setup against global route, where the build before lost 83 ps on
the BIST compare paths across the macro row (``runs/eco_third.rst``); that build had no slew
margin at global route, and its worst path had gates at up to 286 ps of slew.

ECO sessions
------------

The SS session found 116 slew violations at the margin with ``scan_mode`` free (90 buffers in
103 nets, 18 cells resized), 5 setup endpoints (3 cells swapped to a faster flavour) and 4 hold
endpoints (4 buffers), and cleared the wires of 175 nets; it ended at +0.006 ns setup and
+0.010 ns hold at SS. The FF session inserted 114 hold buffers at 120 endpoints, cleared 111
nets' wires and ended at +0.010 ns hold at FF; 100,063 instances.

ECO route
---------

The route session laid 494 nets and kept the wires of 92,793. Pin access took 5 minutes, the
first pass 18 minutes (3,790 markers), the second 17 minutes (274 markers). In the third pass::

    [ERROR DRT-1231] Pin u_lookup.op\[96\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 54 DRT-1231

Diagnosis, from ``6_eco_fast.odb``: the pin's net, ``scan_enable_3`` (72 pins), kept its wire;
no repair session had touched it, and the flop was neither moved nor resized. The FF session's
new hold buffer ``hold16644`` (BUFx2) stands in the row above the flop, over the same x range
(flop 112.644 to 113.994 um, buffer 112.860 to 113.130 um). The router needs the pin's access
point once it rips up wires in that region, and finds none. The sign-off command's notes
(``signoff help closing``, ASAP7 at 20,000 cells and more) describe the same stop on a routed
block, on nets that were not touched, and its cure: clear those nets' wires too and route again.

Fix (``flow/stlb/eco.tcl``, not yet run through a route): the route session captures the
router's output (``tee -variable``); when it stops with DRT-1231, the nets of the pins it names
lose their wires, global route gives them guides, and detailed route runs again, at most three
attempts in all. A harness with a stub router that stops once with that message (run on
``6_eco_fast.odb``, not committed) showed the retry clearing ``scan_enable_3`` and finishing,
an unknown pin name stopping the stage, and the attempt limit stopping it. Whether the router
can run again in the same session after DRT-1231 has not been tried.

Consequence for this build
--------------------------

The whole sign-off run of this build read the routed database (``make -j 3 signoff
FINAL_FROM=6_route``, ``runs/signoff_third.rst``), without the ECO's slew and hold repairs.
