Fifth whole build: the locked outline, timing closed before detailed routing
============================================================================

The fifth whole build ran every stage from synthesis on commit f9c92d8 (global route's fast
session on 39f3186, the ECO sessions on c664f3a), with ``FLOW_THREADS=14``. It is the first on
the specification's locked outline and the first whose ECO keeps every clock wire. The stages
to detailed routing ran by ``make grt`` and ``make route``, the rest by
``make -j 3 signoff FLOW_THREADS=14 THREADS=11``. Each stage's time and peak memory now come
from the flow's own log line (``done in ... s, peak ... GB``).

Changes against the fourth build
--------------------------------

- **Outline.** The die is fixed at 263.52 x 176.04 um (46,390 um2, aspect 1.497) in
  ``flow/stlb/setup.tcl``, in place of a core sized from the netlist (268.704 x 179.820 um
  before). The routed-area factor behind the floorplan check's planned utilization is the
  measured 1.06 (12,201 um2 of routed cells over 11,508 um2 in the scan netlist of the fourth
  build), not 1.15. The IR-drop sources in ``signoff/stlb.toml`` are now written by
  ``scripts/bump_sources.py`` from the bump pitch and the die. The bumps on the top row feed
  three points a strap instead of five, since the core ends at 174.96 um.
- **BIST tag registers.** Flat synthesis had merged the eight ways' ``bist_background_q``,
  ``bist_expect_invert_q`` and ``bist_compare_q`` into the copies of way 7, because they share
  their inputs. Every way's compare then started at way 7, and the fourth whole run missed setup
  by 7.1 ps on ``g_way[7].u_way.bist_expect_invert_q`` to ``g_way[3].u_way.bist_fail``.
  Synthesis now sets ``keep`` on these registers after ``proc`` and ``flatten``, so each way
  has its own 4 flops (32 in all, 28 more than before)::

      g_way[0].u_way.bist_expect_invert_q$_DFFE_PP_ ... g_way[7].u_way.bist_expect_invert_q$_DFFE_PP_

- **AXI reset bound.** The bound from ``axi_aresetn`` to the AXI readies and valids is a path
  delay exception. OpenSTA keeps the input delay's reference-pin latency at launch but drops
  the output delay's at capture, and in shift mode, where ``clk_axi`` is not defined, nothing
  offsets it. On the fourth whole run's database at SS (a session run by hand)::

      shift, before: arrival 1.9839 (launch latency 0.3743), required 1.9600 (no capture latency), slack -0.0239
      func, before:  arrival 1.9135 (launch latency 0.304), capture 0.166 to the AXI gate,      slack +0.0465
      shift, after:  max_delay 3694.17 (3375 + mean arrival 319.17), slack +369.16
      func, after:   max_delay 3659.29 (3375 + mean arrival 284.29),  slack +370.78

  The bound now leaves clock latency out (``-ignore_clock_latency``) and adds the mean clock
  arrival of the AXI registers back once, so the combinational path gets the same 625 ps in
  every mode.
- **Placement density** 0.50 instead of 0.60. At 0.60 the cells formed one block below the
  row's centre with empty corners to the south-east and west (``runs/stlb_place.png`` of the
  fourth build). At 0.50 they fill the band, and the channels hold 0.148 against the band's
  0.435 (floorplan check).
- **Margins at global route**, from the fourth build's losses: setup 35 ps (was 20), hold 20 ps
  at SS (was 10), slew 30% (was 20). Hold at FF was first set to 20 ps. 7,732 endpoints then
  missed, and the repair had run for over 15 minutes when it was stopped; 12 ps gave 1,031
  endpoints and 1,020 buffers.
- **ECO.** The repair sessions change nothing where the corner is met, and slew is repaired at
  a 5% margin, so only real misses cause an ECO route. The routes and the marker round clear
  signal nets only, and a stage fails if an edit changes a clock net's pins. Registers are held
  through the setup repair. The ECO route's procedures are in ``flow/lib/eco_route.tcl`` only.

Stages
------

=================== ======= ========= ==================================================
stage               time    peak      figures line
=================== ======= ========= ==================================================
synthesis           154 s   0.9 GB    89,380 cells, 12,092 flops
floorplan           18 s    0.6 GB    netlist 11,592.5 um2, planned utilization 0.523
placement           606 s   1.1 GB    wns -0.001 ns; L 26,940, R 64,991, SL 3,527
scan                160 s   1.5 GB    16 chains of 750 and 751, 7 lockup latches
clock tree          905 s   2.1 GB    wns 0.000, hold 0.010 ns, 12,259.6 um2, 100,443 inst.
global route, SS    1,089 s 2.5 GB    wns -0.102 to +0.003 ns, hold 0.022 ns
global route, FF    822 s   2.5 GB    hold -0.040 to +0.011 ns, 1,020 hold buffers
detailed route      5,070 s 36.1 GB   markers 22,232, 2,259, 1,187, 34, 1, 1, 0
=================== ======= ========= ==================================================

Global route left no overflow (M2 51%, M3 45%, M4 44% of their adjusted resources), with
1,054,012 um of wire. The setup repair at SS reached only +3 ps of its 35 ps target, on
``u_relocate.level_q[0]`` to ``u_relocate.request``, where the level flop's inverter drives 38
loads spread over the wider placement. Detailed routing took 85 minutes, against 89 in the
fourth build, and its first pass 26 minutes against 44.

Setup after routing
-------------------

The ECO's SS session, on the extracted routed database, read -42 ps on seven endpoints, all
``u_mbist.active_q`` to SRAM write-data pins (``g_way[0].u_way.u_sram.u_macro/wd_in[117]``).
These paths gained hold buffers in global route's FF session, which loads only the fast corner
and so could not see what the buffers cost at SS (``hold16159`` drives 8 loads at 74 ps of
slew). Global route's SS figure therefore overstated the setup slack that detailed routing
started from. The ECO repaired them::

    6_eco_slow_start: wns -0.042 ns, tns -0.201 ns, hold 0.010 ns
    6_eco_slow: wns 0.006 ns, tns 0.000 ns, hold 0.010 ns, ... instances 102144
    6_eco_fast_start: wns 0.285 ns, tns 0.000 ns, hold -0.010 ns
    6_eco_fast: wns 0.285 ns, tns 0.000 ns, hold 0.010 ns, ... instances 102171

The SS session resized 13 cells and added 2 slew buffers, and the FF session added 27 hold
buffers. The ECO route then laid 78 nets and kept the wires of 95,415.

The first ECO attempt held every register through both sessions. The FF session's hold repair
then stopped::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_regs.event_q\[3\]$_SDFF_PN0_/QN'.

Registers are now held only through the setup repair (commit c664f3a).

ECO route killed for memory
---------------------------

The ECO route (``flow/stlb/eco.tcl``) laid the 78 nets and kept the wires of 95,415. Pin access
took 5 minutes, and the passes went::

    pass 0   27 min 51 s   332 markers   peak 36.5 GB
    pass 1   21 min 40 s   107 markers   peak 37.7 GB
    pass 2    1 min 30 s   100 markers
    pass 3, 4 (guides tiles)  99 markers
    pass 5 (stubborn tiles)   40.0 GB at 40% after 9 min 30 s, then
    Out of memory: Killed process 28500 (openroad.bin) total-vm:50761640kB, anon-rss:48872048kB

No other job of size ran then (the clean-clone CI run had ended twelve minutes before). The
markers had not changed since pass 2, as in the fourth build, where kept wires without guides
held them. The ECO route and the marker round now stop after pass 4 (commit c3b512a), before
the stubborn-tiles pass, and the marker round takes the markers left. That change has not run.

The first two ECO passes visit the whole die, so even 78 nets cost 50 minutes. The ECO was
needed only because global route's FF hold buffers cost setup at SS that no SS session saw
after them. The next build must time SS again after the FF session and repair setup there,
before detailed routing, so that the routed database needs no ECO route at all.

Sign-off on the routed database
-------------------------------

With the session's time left, the final stage and the whole sign-off ran on the routed
database (``make -j 3 signoff FINAL_FROM=6_route FLOW_THREADS=14 THREADS=12`` on commit
8a11258 for the sign-off configuration and pending list). Its routing is clean, but it lacks
the ECO's setup repair of the seven ``u_mbist.active_q`` paths. The record of that run is
*Fifth whole sign-off run*.
