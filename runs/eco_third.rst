Detailed route on the new grid, and an ECO route stopped by DRT-0206
====================================================================

Run on the global-route database of ``runs/grt_corners.rst`` (flow of commit 4fab6bc).

Detailed route
--------------

``make route`` with 14 threads took 5,542 s, 81 minutes of it in the router (pin access
included), at a peak of 37.5 GB. Markers after each pass: 23,596, 2,588, 1,704, 42, 5, 5, 0.
No antenna violation (``ANT-0002 Found 0 net violations``). The stage's figures, with both
corners loaded::

    6_route: wns -0.063 ns, tns -0.219 ns, hold -0.036 ns, overflow 0, drc 0, ... instances 99580

The ECO sessions read the extracted parasitics with one corner each (``6_eco_slow_start`` and
``6_eco_fast_start``): setup -0.063 ns at SS, hold +0.005 ns at SS and +0.001 ns at FF. The
-0.036 ns of hold in the route stage's own line comes from its two-corner session. Setup
lost 83 ps against global route (+0.020 ns). The worst path runs from
``g_way[7].u_way.bist_expect_invert_q`` to ``g_way[5].u_way.bist_fail`` (-63.4 ps), across
the macro row; the next are ``g_way[3].u_way.bist_fail`` (-27.1 ps) and u_relocate's
``pair_q`` to ``level_q`` (-23.4 ps). Global route had set them at least 20 ps above zero.

The stage's electrical report (``report_check_types``, ``scan_mode`` at 0, extracted
parasitics) lists 330 pins over the 320 ps slew limit, up to 529 ps, among them 22 scan
enable pins of u_relocate and the ways; global route's own report had 12.

ECO sessions
------------

The SS session (204 s) found 78 slew violations with ``scan_mode`` free (56 buffers, 12 cells
resized) and 13 setup endpoints, and ended at +0.006 ns setup. The FF session (128 s) found no
hold miss and changed nothing. Its electrical report still listed 90 slew pins.

ECO route
---------

The route session laid 117 nets and kept the wires of 92,743. Pin access took 5 minutes, the
first pass 21 minutes (14 threads), and ended with 1,686 markers. The router then stopped::

    Error: checkConnectivity break, net _014679_
    Objs not visited:
    frPathSeg: begin (103725 80577 ) end ( 103725 80775 ) layerNum 6
    ...
    INSTTERM: (INST/CELL/TERM/NET) _111092_ AO21x1_ASAP7_75t_R Y _014679_
    [ERROR DRT-0206] checkConnectivity error.

Diagnosis: net ``_014679_`` joins ``_111092_/Y`` to the D pin of
``g_way[2].u_way.read_data[71]``, which the SS session resized from SDFHx1 (LVT) to SDFHx2
(RVT) in place (queried on ``6_route.odb`` and ``6_eco_fast.odb``). The session compared each
net's pins by instance, pin, location and orientation, so the net kept its wire, which no longer
reaches the new cell's pin.

Fix (commit 84c4a85, not yet run): the comparison includes each pin's master, so every net of a
resized cell is laid again.

Fix of the slew misses (not yet run): the global route session repairs slew and capacitance
with a 20% margin, before and after its timing repair (``flow/stlb/repair.tcl``).

Trial of the slew margin at global route
----------------------------------------

The global route scripts of commit 2cac81b (slew and capacitance repaired with a 20% margin
before and after the timing repair, the sessions' shared code folded) ran in a folder of their
own from this build's clock-tree database (8 threads)::

    6_grt_slow_start: wns -0.102 ns, tns -0.996 ns, hold 0.007 ns, ... instances 99264
    [INFO RSZ-0034] Found 205 slew violations.
    [INFO RSZ-0038] Inserted 311 buffers in 172 nets.
    [INFO RSZ-0094] Found 69 endpoints with setup violations.
    [INFO RSZ-0034] Found 2 slew violations.
    6_grt_slow: wns 0.020 ns, tns 0.000 ns, hold 0.011 ns, ... instances 99588
    [INFO RSZ-0032] Inserted 277 hold buffers.
    6_grt: wns 0.204 ns, tns 0.000 ns, hold 0.010 ns, ... instances 99855

Its electrical report at the end still lists 20 pins over 320 ps, 19 of them scan enables of
u_relocate (up to 442 ps), so the repair does not reach them; they are left for the next
build. It was not routed.

Outcome
-------

No ECO database. The final stage and the whole sign-off of this build ran on the routed
database (``make -j 3 signoff FINAL_FROM=6_route``), so its setup and slew misses stand in
``signoff/pending``.
