Sixth whole build: constraints after parasitics, split tie cells, four global route sessions
============================================================================================

The sixth whole build ran every stage from an empty build folder on a new machine of the same
kind (15 cores, 48 GB), with ``FLOW_THREADS=14``: synthesis to the clock tree with the stage
inputs of commit 492844b, global route with those of e8fcc2e, detailed route with those of
b796d43, and the ECO, final stage, views, own checks and sign-off with those of 01e9a07, by
``make -j 3 signoff FLOW_THREADS=14 THREADS=11``. Later stages' inputs did not change the
earlier ones', and every stamp matches the files of 01e9a07, so ``make signoff`` on that commit
rebuilds nothing. The run took eight make invocations, because the first global route session
was changed once and the ECO three times on the way (below). Each stage's time and peak memory come from the flow's log line and are in
``runs/stage_times.csv`` (``scripts/stage_times.py``).

Changes against the fifth build
-------------------------------

- **Port budgets from the register that sign-off picks.** The SDC sets each port's delay
  against the register nearest the mean clock arrival (``at_mean_arrival``), chosen from the
  timing that is loaded when the SDC is read. Every back-end session read it right after the
  database, before any wire parasitics, so it picked a register that sat near the mean only
  without wires. Sign-off, which reads the extracted layout first, picked another, and its port
  budgets were tighter: in the fifth build it found -20.3 ps of setup on ``l1_rsp_ready`` to
  ``u_lookup.ready_q`` where the ECO's session had nothing below +6 ps. On this build's clock
  tree database at SS with placement parasitics (a session run by hand)::

      read before parasitics: reference u_regs.staged_key[877]/CLK    l1_rsp_ready slack +27.56 ps
      read after parasitics:  reference u_regs.active_key[1587]/CLK   l1_rsp_ready slack +17.42 ps

  The global route, route, ECO and final sessions now read the constraints after the global
  route's or the extracted parasitics (``load_backend ... 1 0``, then ``constrain_backend``).
- **Shift's AXI output hold in the flow.** Shift mode defines no ``clk_axi``, so its AXI
  outputs hold against ``clk``'s mean arrival; func, which the flow times, holds them against
  ``clk_axi``'s. The flow's constraints now add a second hold requirement against ``clk`` on
  the AXI outputs. The fifth build missed it by 7.7 ps at FF on 30 ``axi_rdata`` outputs.
- **One tie cell per load.** Synthesis maps each constant to one tie cell. The tie-high cell
  drove the set and reset inputs of 50 flops from the TAP at the west edge to the reset
  synchronizers at the south edge's centre, and the repair does not buffer a tie cell's net:
  sign-off read 0.455 ns of slew at the synchronizers' ``SETN`` (limit 0.32 ns). The first
  global route session now runs ``repair_tie_fanout`` (50 tie-high and 2 tie-low cells). Run
  with the router's incremental state open, it crashed in the detailed placer
  (``dpl::Opendp::pointOffMacro``), so it runs before the global route.
- **Four global route sessions.** The fast corner's hold buffers cost setup at SS that its
  session cannot time. Two sessions follow it: SS again (setup and SS hold with the first
  session's margins, ``-skip_buffer_removal`` so that the hold buffers stay), then FF again
  (hold at 15 ps, since the fifth build lost at least 12 ps of FF hold from global route to
  sign-off).

Global route
------------

Each session's figures line, at the corner it loads (SS for ``6_grt_slow`` and
``6_grt_setup``, FF for the others)::

    6_grt_slow_start:  wns -0.135 ns, hold 0.007 ns, instances 100603
    6_grt_slow:        wns  0.035 ns, hold 0.021 ns, instances 101137
    6_grt_fast_start:  hold -0.039 ns
    6_grt_fast:        hold  0.008 ns, instances 102022 (896 hold buffers)
    6_grt_setup_start: wns -0.077 ns, hold 0.022 ns
    6_grt_setup:       wns  0.036 ns, hold 0.022 ns, instances 102175
    6_grt_hold_start:  hold -0.000 ns
    6_grt:             hold  0.014 ns, instances 104111 (1,936 hold buffers)

The first session now reaches its whole 35 ps setup margin (the fifth build's reached +3 ps).
The third session confirms the cause behind the fifth build's -42 ps: the FF session's hold
buffers took SS setup from +35 to -77 ps, and the session repaired it to +36 ps. The fourth
session then repaired hold at FF to its 15 ps margin with 1,936 buffers, most of them on scan
shift links. Global route left no overflow (M2 51%, M3 45%, M4 44% of the adjusted
resources) and 1,062,545 um of wire.

A session run by hand on ``6_grt.odb`` at SS read setup at -16.1 ps on
``u_relocate.current_present_q[0]``: the fourth session's hold buffers cost setup again on the
relocation paths, which need both. A second session run by hand, on ``6_grt_setup.odb`` with
both corners loaded, repaired hold at the same margin with 1,455 buffers, and SS setup read
+4.5 ps after it, since the hold repair then sees setup at SS. With both corners loaded,
``clk_axi``'s latency mixes them (see the ECO below), so that session's hold misses include
some that neither corner alone has. This was not used in this build, whose detailed route
started from ``6_grt.odb`` as the flow made it.

Detailed route and ECO
----------------------

Detailed routing took 29 minutes at a peak of 36.1 GB (85 minutes in the fifth build, on the
machine before), with markers 13,847, 1,911, 1,063, 18, 3, 3, 0 and 876,809 um of wire. The
ECO sessions then read the extracted routed database, one corner each::

    6_eco_slow_start: SS setup +0.3 ps (u_relocate.pair_q[1] to current_valid_q[0]), hold met
    6_eco_fast_start: FF hold +3.3 ps (u_regs.event_q[3] to u_lookup.request_page_q[122]/SI)

Setup and hold needed no repair. The slew repair found one scan enable net, ``net19332``, with
39 loads behind a ``BUFx24`` whose far pins read 325 to 346 ps against the 320 ps limit, and
added 2 buffers. So the ECO route ran for 4 nets. It kept the wires of 97,431 nets, took 18
minutes at a peak of 36.3 GB, and ended with 100 markers (189, 100, 100, 100). All 100 are
M1 and M2 spacing at clock nets, most of them beside a supply rail, which the ECO keeps.

A bare checker run (``drt::check_drc``) in a window of 12 x 32 um around several of these
markers found the same 23 markers on the routed and on the ECO database, all at the window's
edges on other nets, and none at the ECO router's clock markers. They come from the router's
view of kept wires in an ECO run, not from the wires, so the marker round can't remove them.

The fast session was first run with both corners loaded, so that its hold repair would keep
setup at SS. It then found 29 hold misses of up to -26.8 ps at SS on ``clk_axi`` to ``clk``
paths (``u_regs.w_data_q[3]`` to ``u_regs.staged_key[2087]``), which SS alone does not have,
and added 25 buffers for them. That change was taken back before the ECO route, and the
session loads FF alone, as before.

The ECO route first stopped in the router's stubborn-tiles pass, killed by the kernel at
49 GB, as in the fifth build. ``-droute_end_iter`` counts passes from 0, so the limit of 4 set
for the fifth build still ran that pass. It is now 3.

First sign-off
--------------

The marker round cleared the 6 signal nets that the ECO's markers named and routed them again
(94 markers left, all at clock nets, in 20 minutes). The final stage, the views, the own checks
and ``signoff run signoff/stlb.toml -j 11 --record`` then ran on that database. The sign-off
command took 30 minutes at a peak of 12.5 GB::

    FAIL  electrical   13 of 25 items passed
            fail slew/func/SS: 12 pins over; worst u_regs.staged_key[1663]$_SDFFE_PN1P_/SE 0.3463 ns (at most 0.32)
    FAIL  slack        95 of 96 items passed
            fail hold/shift/SS: -0.000636 ns (at least 0), scan_in[5] to u_regs.active_key[1332]$_DFFE_PP_/SI
    PASS  routing      6 of 6 items passed
    SIGNOFF FAIL stlb (not signed off): 26 passed; failed: slack, electrical

The router's checker, run afresh by the ``routing`` check, found no marker, so the ECO route's
100 clock markers are the router's own view in an ECO run. The flow and sign-off now read the
same slack: setup +0.3 ps (flow) and +0.6 ps (sign-off) at SS, hold +0.22 ps at SS in func and
+3.29 ps at FF in both.

Both misses are on the routed parasitics, which the ECO's repairs did not act on:

- The slow scan enable net. ``repair_design`` judges slew on its own wire estimate (the ECO
  session warns EST-0027 and falls back to wire loads), so it saw no violation on this net.
  The ECO now reads the slew violators from the routed parasitics and gives each such net's
  far loads, with their neighbours within 12 um, a ``BUFx12f`` halfway between the driver and
  them (15 of the 39 loads here).
- Hold at SS on ``scan_in[5]``. The flow read +0.22 ps in func, and sign-off -0.64 ps in shift,
  whose input delay references differ. The ECO's hold repair now runs when the worst slack is
  below its 10 ps margin, not only below zero. At SS one endpoint was below 10 ps.

Second ECO and release sign-off
-------------------------------

The ECO ran again from the routed database with the two changes of commit 01e9a07::

    eco: 15 loads of net19332 moved to eco_slew_1 at 180.54 65.97
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.      (slew, on the repair's own estimate)
    [INFO RSZ-0032] Inserted 1 hold buffers.           (scan_in[5], SS)
    6_eco_slow: hold 0.021 ns at SS, instances 104115
    6_eco_fast: hold 0.003 ns at FF, no edit

The ECO route laid 8 nets in 20 minutes at a peak of 36.2 GB (markers 239, 100, 100, 100, the
same clock markers), and the marker round took 19 minutes to leave 94. The final stage, the
views and the own checks ran beside the sign-off command, which took 32 minutes at a peak of
12.7 GB::

    PASS  electrical   25 of 25 items passed
    PASS  slack        96 of 96 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS stlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================= ===================== =====================
figure                    first sign-off        release sign-off
========================= ===================== =====================
setup, worst (SS)         +0.61 ps              +0.61 ps
hold, worst               -0.64 ps (SS, shift)  +3.29 ps (FF)
hold at SS                -0.64 ps              +20.0 ps
slew, worst               0.3628 ns (FF)        0.3022 ns (SS)
pins over the slew limit  12 to 13 a corner     0
wire                      876,698 um            876,707 um
power at TT               59.48 mW              59.48 mW
IR drop, VDD and VSS      1.50%, 1.53%          1.50%, 1.53%
========================= ===================== =====================

The own checks on the same database: SLVT 4.1% of 96,069 cells, chains 16 of 750 to 751 flops
(0.13%) with 7 lockup latches, 16 of 16 chains shift on the final netlist, 0 unknown control
outputs after reset, idle power 11.0% (1.80 of 16.3 mW, 100% of pins annotated), and 50 of 50
read-back checks of the views. Each fails on its bad input in the same run.

Stage times
-----------

=========================================== ======== =======
stages                                      time     peak
=========================================== ======== =======
synthesis to clock tree                     685 s    2.1 GB
global route, four sessions                 1,544 s  2.6 GB
detailed route                              1,725 s  36.1 GB
ECO sessions, ECO route, marker round       2,569 s  36.2 GB
final stage, GDS, picture                   193 s    3.9 GB
sign-off command (beside views and checks)  1,902 s  12.7 GB
=========================================== ======== =======

The stages to the final database add up to 112 minutes, so ``make -j 3 signoff`` takes about
2.4 hours from an empty build folder on this machine, within the five hours allowed, and the
router's peak stays below 40 GB. Runs that failed or were stopped on the way are not counted.

What was not done
-----------------

- The global route's last FF session still costs the relocation paths SS setup, and the
  release has only +0.6 ps there. The two-corner hold repair that kept SS setup in the hand
  run is not in the flow.
- The ECO route and its marker round spend 39 minutes on 8 nets and on the router's markers at
  kept clock wires, which the marker round cannot clear and the sign-off checker does not see.
- The scan stage's figures line reads -4.19 ns of setup on ``u_mbist.active_q`` to the SRAMs'
  write data, before the clock tree and its repair. It was not looked into, since the clock
  stage's repair meets it (5_cts: wns 0.000 ns).

Release bars
------------

``make release THREADS=4`` ran ``signoff run signoff/stlb.toml --release`` on the same final
database after the whole run, beside ``make compare-views`` and a clean-clone CI run, in 63
minutes at a peak of 9.9 GB::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS stlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
