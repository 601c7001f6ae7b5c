ECO route with the DRT-1231 retry, and the marker round
=======================================================

The third whole build's ECO database (``6_eco_fast.odb``, ``runs/eco_fourth.rst``) routed again
by ``make -j 3 signoff FLOW_THREADS=14 THREADS=11``: first on commit 7693d8a, whose ECO route
stage has the DRT-1231 retry of commit 00427c5, then on commit 1f11da0, which adds the marker
round as a stage of its own. Every stage before the ECO route was taken from the cache: their
inputs had not changed.

ECO route (``flow/stlb/eco.tcl``, 10,472 s)
-------------------------------------------

The session laid the 494 nets that the repairs had cleared and kept the wires of 92,793. The
first attempt repeated the fourth build's run to the marker: pin access 4 min 55 s, pass 0
20 min 43 s (3,790 markers), pass 1 18 min 1 s (274 markers), and in pass 2::

    [ERROR DRT-1231] Pin u_lookup.op\[96\]$_DFF_P_/SE does not have access point
    eco: u_lookup.op\[96\]$_DFF_P_/SE has no access point; net scan_enable_3 routed again
    eco: 92792 routed nets keep their wires

The retry ran in the same session. The router's memory was reused: the session held 28.4 GB
when the retry began and peaked at 40.5 GB (38.4 GB in the first attempt). Pin access took
4 min 57 s. Markers after each pass were 4,178, 519, 404, 371 and then 369 from the fifth pass
through the eleventh. Passes 0 and 1 each visit the whole die (18 and 22 minutes); the later
passes visit only the marker regions (1.5 to 3 minutes each). The router took 57 minutes for
the attempt.

The second round then cleared the 61 nets named in the 40 short markers and routed them again
(93,226 nets keep their wires). Markers were 1,428, 532, 492 and then 489 from the fourth pass
to the eleventh. The round's log line listing the nets was lost, because the logger reads the
braces around a bracketed net name as its own fields::

    [*** LOG ERROR #0001 ***] [2026-12-21 23:20:21] [logger] argument not found

The 489 markers were 367 metal spacing, 40 shorts, 35 cut spacing, 30 end-of-line keep-out,
14 recheck and 3 end-of-line spacing, 397 of them on M1 and M2. They named 129 signal and clock
nets, among them the clock root nets (``clknet_0_*``, ``clk``, ``clk_axi``, ``tap_tck``). Every
short named a net that the round had just routed, and came back at the same place. A net that
keeps its wire gets no guides, and the router does not lay such a net again. A marker between
it and a new net therefore stays, and the count stopped changing after the fourth pass::

    6_eco: wns 0.003 ns, tns 0.000 ns, hold -0.032 ns, overflow 0, drc 489, ... instances 100063

That session loads both corners. Its hold figure is the FF corner's AXI reset paths to the
output ports (``axi_aresetn`` to ``axi_rvalid``, -32 ps), which reach the mixed latency of
``clk_axi`` when both corners are loaded. The FF session alone had +10 ps, and the sign-off
command times one corner at a time.

A fresh run of the router's checker (``drt::check_drc`` on two 10 um boxes around the shorts at
(35.99, 33.25) and (152.71, 89.51), run by hand, not a stage) found neither short in the written
``6_eco.odb``. It found other markers in the same boxes: M2 spacing and end-of-line keep-out on
``_027507_``, and M5 end-of-line on ``net12058`` and ``net13100``. The router's report and the
written database therefore differ. Only the sign-off command's ``routing`` check, which runs
the checker afresh on the final database, judges the database.

Router run again in one session
-------------------------------

Before this run, a probe on the flow's ``gcd`` design for ASAP7 (routed by the platform flow in
a scratch folder, not committed) cleared five nets, routed them, and repeated that in the same
session. It then let the router stop with DRT-0626 (no guides left) and routed again after
that error. Every call after the first completed. The ECO route above is the first run at this
design's size.

Marker round (``flow/stlb/eco_clean.tcl``, new stage, 3,932 s)
---------------------------------------------------------------

The fix is the stage ``6_eco_clean``. It reads the ECO route's last marker report, clears every
signal and clock net that the report names (129 nets here, supply nets excluded), routes them
again with guides, and saves ``6_eco_clean.odb``, which the final stage now reads. It is a
separate stage so that the ECO route's database, two hours of routing, is kept. Its router
settings are the ECO route's: one round, 8 passes, the same DRT-1231 retry, and procedures in
``flow/lib/eco_route.tcl``. Pin access took 3 min 48 s, pass 0 18 min 46 s, pass 1 21 min 22 s,
and the markers after each pass were::

    2441, 130, 52, 18, 18, 4, 4, 2, 2

The two left are on M6, both at clock nets::

    Short          clknet_0_clk_regs and net13194, (125.269, 78.528) - (125.939, 78.560)
    Metal Spacing  clknet_1_0_0_clk_relocate and g_way[1].u_way.sram_read_data[107],
                   (109.557, 80.672) - (109.859, 80.704)

    6_eco_clean: wns -0.007 ns, tns -0.007 ns, hold -0.033 ns, overflow 0, drc 2, ... instances 100063

The clock root nets were laid again. Setup in that two-corner session moved from +0.003 to
-0.007 ns at SS (``g_way[7]`` BIST expect to ``g_way[3].u_way.bist_fail``, across the macro row).
Hold is again the AXI reset reading of the two-corner session. The sign-off run gives the
figures of record (``runs/signoff_fourth.rst``).

Open
----

- The router's report showed two markers after the round. A second round, on four nets, would
  cost about the same hour, since passes 0 and 1 visit the whole die whatever the number of
  nets.
- ``flow/stlb/eco.tcl`` keeps its own copy of the retry procedures and the logger line that
  lost the second round's net list. Both change only with that stage's next run, since the
  script is one of its inputs.
