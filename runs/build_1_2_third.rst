Release 1.2, third layout run: one BIST mode flop per way, two repair rounds a session
======================================================================================

The second run's routed database missed setup at SS by 134 ps, most of it on
``u_mbist.active_q`` to the ways' write data, and its ECO cloned gates whose routed nets came
out slower than estimated (``runs/build_1_2_second.rst``). This run lays the block out again
from synthesis on a new machine (empty ``/var/cache``), with ``FLOW_THREADS=10`` to the clock
stage and 14 after it. Bench, coverage and mutant runs shared the machine up to the global
route's first session.

Changes
-------

- RTL (commit d26b504): the BIST mode flop has one copy for each way, kept one per way by
  synthesis, so each is placed by its own macro. The bench passes its 16 items on the RTL.
- Global route: a fifth session times SS once more after the last FF hold buffers, and
  repairs setup before detailed routing. The second run's last FF session added 1,979 hold
  buffers that no session timed at SS.
- ECO: the SS session repairs setup without gate cloning.

The synthesized netlist keeps eight ``u_mbist.active_q[N]`` flops, and the scan stage's
figures line reads -1.04 ns on the reset synchronizer's fanout before the tree (second run:
-4.75 ns on the mode flop)::

    4_scan: wns -1.039 ns, tns -1173.327 ns, hold -0.010 ns, ..., instances 100748
    5_cts: wns 0.004 ns, tns 0.000 ns, hold 0.008 ns, ..., instances 105357

The scan netlist has 12,308 um2 of cells, and the floorplan check's routed estimate is 0.539
in the locked outline (second run: 0.537), listed in ``signoff/pending``.

Global route: repair estimates against the reroute
--------------------------------------------------

The first SS session stopped at its gate (setup within 10 ps of met)::

    6_grt_slow_start: wns -0.147 ns, tns -4.307 ns, hold -0.005 ns, overflow 0, ..., instances 105399
    6_grt_slow: wns -0.049 ns, tns -0.323 ns, hold 0.020 ns, overflow 0, ..., instances 106644
    Error: grt_slow.tcl, 36 6_grt_slow: worst max slack -0.049 ns is short of -0.010 ns at global route

Its slew repair inserted 1,227 buffers in 700 nets, and its setup repair ended at +35.6 ps on
its own estimate. After the incremental reroute, 34 pins were over the 320 ps slew limit (up
to 500 ps) and the worst path, from ``ptw_fill_valid`` to ``u_missq.fill_ppn[8]``, lost
126 ps in one wire: ``place12437`` (BUFx5) at x = 192.6 um drives ten loads at x = 66 to
82 um, 128 um away, with 380 ps of slew at the far end. The repair estimates the nets that it
adds or changes from placement until they are routed, and the reroute laid some of them far
longer.

The FF session showed the same after its reroute. Its repair met hold by 12 ps with 1,172
buffers, and after the reroute the SRAM write data of way 6 missed by 22.7 ps: the clock net
``clknet_6_61__leaf_clk_array`` (HPWL 48 um, 8 loads) was routed with 33.7 fF and a wire of
41 ps at FF to the macro's leaf, where a fresh global route of the clock stage's database gave
it 73.5 um and 18.3 fF.

Each repair session now repairs a second time, on the global routes of the first round's nets
(commit ba38d30, and the fast sessions' scripts). The second rounds changed few cells and their
estimates held through their reroutes::

    6_grt_slow_first: wns -0.049 ns, tns -0.323 ns, hold 0.020 ns, ..., instances 106644
    6_grt_slow: wns 0.035 ns, tns 0.000 ns, hold 0.021 ns, ..., instances 106689
    6_grt_fast_first: wns 0.187 ns, tns 0.000 ns, hold -0.023 ns, ..., instances 107845
    6_grt_fast: wns 0.187 ns, tns 0.000 ns, hold 0.012 ns, ..., instances 107865

The clock tree's nets are routed as signals. The sessions route before they read the
constraints, so the router finds no clock (``GRT-0019 Found 0 clock nets``). A trial on the
first SS session's database with the clocks created before the route did not shorten them:
``clknet_6_61__leaf_clk_array`` went from 73.5 um to 143 um and ``clknet_6_48__leaf_clk_array``
from 196 um to 271 um, while ``clknet_3_1_0_clk_regs`` went from 219 um to 130 um. The flow was
left as it is.

The later sessions, each figures line in its session's own corner::

    6_grt_setup_start: wns -0.090 ns, tns -3.333 ns, hold 0.017 ns, overflow 0, ..., instances 107865
    6_grt_setup_first: wns 0.035 ns, tns 0.000 ns, hold 0.021 ns, overflow 0, ..., instances 108174
    6_grt_setup: wns 0.035 ns, tns 0.000 ns, hold 0.021 ns, overflow 0, ..., instances 108178
    6_grt_hold_start: wns 0.205 ns, tns 0.000 ns, hold -0.020 ns, overflow 0, ..., instances 108178
    6_grt_first: wns 0.205 ns, tns 0.000 ns, hold 0.003 ns, overflow 0, ..., instances 110042
    6_grt: wns 0.205 ns, tns 0.000 ns, hold 0.015 ns, overflow 0, ..., instances 110046
    6_grt_final_start: wns -0.011 ns, tns -0.028 ns, hold 0.025 ns, overflow 0, ..., instances 110046
    6_grt_final_first: wns 0.035 ns, tns 0.000 ns, hold 0.025 ns, overflow 0, ..., instances 110135
    6_grt_final: wns 0.035 ns, tns 0.000 ns, hold 0.025 ns, overflow 0, ..., instances 110136

The second FF session added 1,864 hold buffers, and at SS they took 46 ps from the paths that
the session before had left at +35 ps. The new last session met them again with 90 more
instances, so detailed routing starts from a database timed at SS with every buffer in place.
In the second run that figure was never measured, and its routed database missed by up to
101 ps on paths other than the mode flop's.

Detailed route
--------------

The router took 2,154 s at 38.1 GB with 14 threads and left no violation after its sixth pass
(23,430, 2,506, 1,213, 19, 1, then 0 markers). Setup at SS is the global route's last figure::

    6_grt_final: wns 0.035 ns, tns 0.000 ns, hold 0.025 ns, overflow 0, ..., instances 110136
    6_route: wns 0.035 ns, tns 0.000 ns, hold -0.027 ns, overflow 0, drc 0, ..., instances 110136

The stage times both corners in one session, where ``clk_axi``'s latency mixes them, so its
hold figure is not the fast corner's. The ECO sessions time each corner alone.

In the second run the routed database was 134 ps short of global route's estimate. The gap
came from the session order and the repair estimates, not from the router: that run's last
FF session added 1,979 hold buffers that no session timed at SS, and its repairs were
judged on placement estimates of the nets they changed. With the second repair round and the
last SS session, global route's figure and the routed figure agree.

A fresh global route of the saved ``6_grt_final`` database in an analysis session, which the
flow does not run, reads -76.8 ps at SS on ``u_lookup.ready_q``, where the stage's own
incremental route read +35 ps. The router's detours change from one global route to the next,
so a figure holds only for the routes that detailed routing then follows.

ECO stage
---------

On the routed parasitics, each corner alone, the SS session found nothing to repair (setup
+37 ps, hold +25 ps, no pin over the slew limit, so no far-load split) and the FF session
added 23 hold buffers for -9 ps::

    6_eco_slow_start: wns 0.037 ns, tns 0.000 ns, hold 0.025 ns, ..., instances 110136
    6_eco_slow: wns 0.037 ns, tns 0.000 ns, hold 0.025 ns, ..., instances 110136
    6_eco_fast_start: wns 0.278 ns, tns 0.000 ns, hold -0.009 ns, ..., instances 110136
    6_eco_fast: wns 0.278 ns, tns 0.000 ns, hold 0.010 ns, ..., instances 110159

The ECO route laid the 46 changed nets in three attempts, as in the second run: the first
stopped on a scan enable pin without an access point (``u_regs.counter_q[111]/SE``, DRT-1231),
whose net was cleared and routed again, and the second left 246 markers, of which four nets
in shorts were cleared and routed again. It took 3,792 s at 38.8 GB and left 367 markers::

    6_eco: wns 0.014 ns, tns 0.000 ns, hold -0.022 ns, overflow 0, drc 367, ..., instances 110159

That figures line times both corners in one session. An analysis session for each corner on
the saved database and its SPEF, with the flow's constraints, read setup +13.6 ps and hold
+24.1 ps at SS, and hold +10.1 ps at FF.

Final stage and sign-off
------------------------

The marker round cleared the seven nets in the ECO route's markers and routed them again in
1,436 s. It left 118 markers, none on a signal or clock net, and the final stage added fill::

    6_eco_clean: wns 0.014 ns, tns 0.000 ns, hold -0.022 ns, overflow 0, drc 118, ..., instances 110159
    6_final: wns 0.014 ns, tns 0.000 ns, hold -0.022 ns, ..., instances 724952

.. image:: stlb_route_1_2_third.png

``make -j 3 signoff FLOW_THREADS=14 THREADS=11`` went on from the built stages to the sign-off
command, the views and the own checks at 11:46 UTC. When this record was written (12:02 UTC) it had not ended.
The command had passed ``lock``, ``size``, ``design`` and ``structure``, and had not yet reported
the other checks. Of the own checks, ``make check-slvt`` (6.9% of 102,113 cells), ``make
check-chains`` (16 chains of 777 to 778 flops, 7 lockup latches, none missing) and ``make
check-status-crossing`` had passed on this database and failed their bad inputs. No figure
of ``slack``, ``clocks``, ``electrical``, ``drc`` or the views is recorded here.

Stage times (GNU time, ``runs/stage_times.csv`` build ``release_1_2_third``; the first SS and
FF sessions' stopped attempts are not counted):

============= ======== ===========
stage         seconds  peak memory
============= ======== ===========
synthesis     122      1.0 GB
floorplan     20       0.7 GB
placement     390      1.2 GB
scan          127      1.6 GB
clock tree    649      2.3 GB
grt SS        1,513    2.7 GB
grt FF        892      2.7 GB
grt SS again  568      2.7 GB
grt FF again  1,267    2.7 GB
grt SS last   359      2.7 GB
route         2,154    38.1 GB
ECO SPEF      47       0.6 GB
ECO SS        110      2.4 GB
ECO FF        96       2.9 GB
ECO route     3,792    38.8 GB
marker round  1,436    37.7 GB
final         200      4.1 GB
GDS, picture  26       1.2 GB
============= ======== ===========
