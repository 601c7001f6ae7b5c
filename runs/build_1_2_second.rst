Release 1.2, second layout run: parity and TAP reset mends, branch latency in the clock stage
============================================================================================

Release 1.2's first database failed the ``clocks`` check (``runs/build_1_2.rst``), and two
more RTL mends came after it: every parity-failed entry that a lookup reads is counted and
written invalid, and a TAP reset makes the BIST controller publish its status again. The RTL
change adds registers, so the block is laid out again from synthesis, in an empty build
folder with ``FLOW_THREADS=8`` up to the clock stage and 12 after it. Bench, coverage and
mutant runs and the clock stage's trials shared the machine.

Netlist and floorplan
---------------------

The mends add five waiting positions per way for the invalid-writes (eight bits and a valid
bit each, with their compares), lookups held while one waits, and a two-flop synchronizer of
``tap_trst_n`` in the core. The scan netlist grows from 11,800 to 12,188 um2, and the floorplan
check's routed estimate in the specification's locked outline from 0.528 to 0.537, against the
plan's 0.52 +- 0.005. The check fails outside that band again, and the miss is listed in
``signoff/pending`` with its figure::

    MISS planned utilization 0.537 (routed estimate), target 0.52 +- 0.005, listed in signoff/pending
    PASS placed utilization 0.521 leaves room for the tree and repair

Clock stage
-----------

In release 1.2 the port registers on the array clock's branch came up to 79 ps after the mean
clock arrival at SS. That branch is seven buffers deep under its gate, and the other gated
branches four to six, so the whole branch was late (mean 437 ps against 393 ps over all
registers) and the port registers of the response queue sat at its late end. Buffering the
late leaves from higher up the branch did not converge in trials on release 1.2's database:
without a cap the new leaves piled onto the branch's top nets (mean 456 ps, latest +542 ps),
and with a cap the latest stayed at +85 ps.

The stage now balances the branches themselves. Each branch whose mean is early against the
latest branch of at least 500 registers gets buffers ahead of its root, the clock gate or the
buffer that heads the ungated registers' tree, at about 20 ps each, until it is within one
buffer. It took four passes and 34 buffers::

    clock: pass 1, branch of u_missq_clock_gate.u_icg, 1558 registers, mean 312.8 ps at SS
    clock: pass 1, branch of clkbuf_regs_0_clk, 576 registers, mean 271.8 ps at SS
    clock: pass 1, branch of u_array_clock_gate.u_icg, 4083 registers, mean 420.2 ps at SS
    clock: pass 1, branch of u_regs.u_config_clock_gate.u_icg, 4635 registers, mean 368.3 ps at SS
    clock: pass 4, 0 branches early against 450.6 ps
    clock: 34 buffers ahead of branch roots

A first version balanced the gated branches only. The ungated registers then stayed about
100 ps early, and the early-register pass buffered the same 80 leaves in all six of its passes
and left ``u_lookup.request_page_q[17]`` at -61.6 ps. The slew pass, added in the same
change, splits a leaf whose clock-pin slew passes 45 ps at SS or whose pins spread over 60 um.

Measured on each 5_cts database with propagated clocks and placement parasitics (the same
measurement on release 1.2's is the first column):

============================================ ================ ================ ================
figure at 5_cts                              release 1.2      gated branches   all branches
============================================ ================ ================ ================
mean clk arrival at SS                       393.3 ps         445.9 ps         445.3 ps
clk port registers, earliest and latest      -54.4, +79.4 ps  -61.6, +18.5 ps  -15.6, +17.0 ps
clk port registers beyond 45 ps              625 of 1,129     1 of 1,131       0 of 1,131
worst clock-pin slew at TT, at SS            51.6, 59.1 ps    30.7, 40.9 ps    28.4, 36.9 ps
setup and hold after the stage's repair      +1 ps, +6 ps     +1 ps, +7 ps     +1 ps, +7 ps
hold buffers of the stage                    2,590            (not read)       2,638
instances                                    103,161          105,505          104,827
============================================ ================ ================ ================

The branches' insertion delay grew by about 50 ps, so the port budgets, which count from the
mean, moved with it.

Global route
------------

The fast session crashed in its first attempt. It removes the clock stage's hold buffers on
the AXI reset paths before its hold repair, and with 22 of them (13 in the first run) OpenROAD
failed inside the router's own net removal::

    repair: 22 hold buffers on the AXI reset paths: hold17385 hold17386 hold17387 ...
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

The session now removes them after loading the database and before its global route, where
no router state exists (commit 747d2fe), and the same 22 buffers went without a fault. Only
the fast session's inputs changed, so the slow session's database was kept.

The four sessions then met their limits. Each figures line is in its session's own corner:

::

    6_grt_slow_start: wns -0.269 ns, tns -39.228 ns, hold -0.032 ns, overflow 0, ..., instances 104869
    6_grt_slow: wns -0.008 ns, tns -0.011 ns, hold 0.003 ns, overflow 0, ..., instances 106233
    6_grt_fast: wns 0.214 ns, tns 0.000 ns, hold 0.012 ns, overflow 0, ..., instances 106986
    6_grt_setup_start: wns -0.140 ns, tns -23.107 ns, hold 0.007 ns, overflow 0, ..., instances 106986
    6_grt_setup: wns 0.033 ns, tns 0.000 ns, hold 0.021 ns, overflow 0, ..., instances 107399
    6_grt: wns 0.242 ns, tns 0.000 ns, hold 0.012 ns, overflow 0, ..., instances 109378

The slow session's last miss was the hit select (``g_way[6].u_way.hit`` to
``u_lookup.result_entry[94]``, -7.9 ps), which its setup session met. That session started at
-140 ps on ``u_mbist.active_q`` to the ways' write data. The BIST controller's branch, which
was the earliest (238 ps), now arrives with the others (about 460 ps), so the BIST mode flop
lost the early launch that hid its fanout, and the FF session's hold buffers added to it. The
repair met it with 33 ps to spare.

The first detailed route was killed 3 minutes in, at 5.6 GB, by a memory guard of this
session that was meant for simulations and matched the router by mistake. It was started
again from the saved global-route database.

Detailed route and after
------------------------

The detailed route ran for 5,140 s at 37.0 GB and left no router violation after three
optimization passes (25,226, 2,637, 1,468, then 0)::

    6_route: wns -0.134 ns, tns -23.344 ns, hold -0.005 ns, overflow 0, drc 0, ..., instances 109378

The stage's report lists five paths per group, all of them ``u_mbist.active_q`` to the write
data of the ways (-134 to -125 ps). A session of our own on the saved database and its SPEF
(``report_checks -slack_max 0``, SS) counts 285 endpoints below zero: 254 write-data registers
of ``u_lookup`` (-134 to -22 ps), the refresh unit's ``queue_stale`` (-100 ps), SRAM write-data
pins of ways 0 to 2 (-95 ps), the relocation unit (-101 ps) and the counters (-61 ps). Global
route's setup session had met all of them with its 35 ps margin, so the routed wires cost up
to about 170 ps on these paths. On ``u_relocate.pair_q[0]`` to ``current_present_q[0]``
(-33 ps) the largest items are wires of high-fanout nets, for example 36 ps from
``place13561`` to ``_095587_`` (37 fF, 124 ps of slew at the load).

ECO stage
---------

The slow session stopped at once on the routed database. Its far-load split of nets over the
slew limit found ``l1_req_vpn[14]`` to ``input100`` at 364 ps against 320, a net driven by an
input port, and gave up because the net had no driving pin. The split now starts from the
port's pin (commit 32e1cda). The session then split 11 nets, repaired slew on 7 more and met
setup on its estimate::

    6_eco_slow_start: wns -0.137 ns, tns -24.134 ns, hold 0.022 ns, ..., instances 109378
    6_eco_slow: wns 0.007 ns, tns 0.000 ns, hold 0.022 ns, ..., instances 109406
    6_eco_fast: wns 0.224 ns, tns 0.000 ns, hold 0.010 ns, ..., instances 109443

The repair resized 154 cells (99 of them by Vt), swapped pins on 41 and cloned 14, and the
fast session added 37 hold buffers. The ECO route laid 467 nets in three attempts: the first
stopped in its third pass on two scan inputs without an access point (DRT-1231), whose nets
were cleared and routed again; the second ended at 317 markers, and its 27 nets in shorts were
cleared and routed again. The stage took 8,909 s at 37.7 GB and ended with 450 router markers::

    6_eco: wns -0.098 ns, tns -2.938 ns, hold -0.003 ns, overflow 0, drc 450, ..., instances 109443

The same analysis session counts 160 endpoints below zero: 129 write-data registers (-39 ps at
worst) and 31 in the relocation and refresh units. The repair's estimate did not hold for the
nets it changed. On the relocation path above, ``place13561`` was upsized and ``_095587_``
upsized and cloned, and the rerouted net between them now has 57 fF and a wire of 92 ps with
285 ps of slew at the load, so that path went from -33 ps to -98 ps.

=================================== ================ ================
setup at SS, endpoints below zero   6_route          6_eco
=================================== ================ ================
worst slack                         -134 ps          -98 ps
write data (``u_lookup``)           254              129
relocation, refresh, SRAM, counters 31               31
=================================== ================ ================

The marker round cleared the wires of the 50 nets in the markers and routed them again in
3,231 s. It left 127 markers, none on a signal or clock net, and the final stage added fill::

    6_eco_clean: wns -0.099 ns, tns -3.221 ns, hold -0.003 ns, overflow 0, drc 127, ..., instances 109443
    6_final: wns -0.099 ns, tns -3.221 ns, hold -0.003 ns, ..., instances 725103

.. image:: stlb_route_1_2_second.png

A database that misses setup by 99 ps cannot be signed off, so this run does not give release
1.2. ``make -j 3 signoff`` still ran on it from 22:24 UTC, to see the other checks on the new
tree. These had ended when this record was written (commit 2d5dd47 for every stage input)::

    FAIL  slack        93 of 96 items passed
            fail setup/func/SS: -0.098709 ns (at least 0), u_relocate.pair_q[0]$_DFFE_PP_/QN to u_relocate.current_present_q[0]$_DFFE_PP_/D; 25 of 26029 endpoints miss, by 1.376 ns in all
            fail setup/capture/SS: -0.098709 ns (at least 0), ...; 172 of 26038 endpoints miss, by 3.221 ns in all
    FAIL  electrical   13 of 25 items passed
            fail slew/func/SS: 3 pins over; worst clone24460/A 0.3706 ns (at most 0.32), clone24459/A 0.3561 ns (at most 0.32)
    PASS  lvs, placement, equiv, crossings, grid, bench, coverage, parasitics, corners, macros, gatesim

Hold passes in every mode and corner. The slew misses, like the worst setup path, are at
cells that the ECO's repair cloned. ``make check-views`` passes on the views of this database,
and ``make compare-views`` passes 25,944 figures, none optimistic. The ``clocks``, ``drc`` and
``mutants`` checks and the command's verdict had not come when the session ended, and are not
recorded here. Two changes follow from the
paths, for the next run:

- The clock stage's branch balancing delays every early branch, and with it the BIST
  controller's, which took the early launch from ``u_mbist.active_q``. Leaving branches
  without port registers early does not help here: a trial of that rule on this run's scan
  database (stopped after its branch passes) found port registers in all seven branches, in
  the BIST controller's the first stage of the ``tap_trst_n`` synchronizer and
  ``drain_count[2]``, while ``active_q`` itself is no port register. The cure that remains is
  the plan's (*Arlberg-STLB plan*, "Next database change"): one copy of the flop for each way,
  so that its fanout no longer needs an early clock.
- The ECO sessions should not clone gates (``repair_timing -skip_gate_cloning``): both the
  worst setup path and the three slew misses are at clones, whose nets the router laid longer
  than the repair estimated.
- The routed database lost up to 170 ps against global route's estimate on wires of
  high-fanout nets, and the ECO's estimate for the nets it changed was off by as much. The gap
  between global route and the router's wires has to be found (global-route layer assignment
  against the router's, detours in congested tiles) before the margins are set, since a larger
  margin alone costs area on every path.

Stage times (GNU time, ``runs/stage_times.csv`` build ``release_1_2_second``):

============= ======== ===========
stage         seconds  peak memory
============= ======== ===========
synthesis     135      0.9 GB
floorplan     17       0.7 GB
placement     474      1.2 GB
scan          143      1.6 GB
clock tree    889      2.3 GB
grt SS        1,682    2.7 GB
grt FF        831      2.7 GB
grt SS again  860      2.7 GB
grt FF again  1,676    2.8 GB
route         5,140    37.0 GB
ECO SPEF      97       0.6 GB
ECO SS        265      2.4 GB
ECO FF        160      2.3 GB
ECO route     8,909    37.7 GB
marker round  3,231    37.0 GB
final         360      4.1 GB
GDS, picture  53       1.2 GB
============= ======== ===========
