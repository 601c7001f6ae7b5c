Release 1.1 ECO: invalidation kind 5
====================================

Release 1.1 adds invalidation kind 5 to release 1.0.1's final database as an ECO
(*Release 1.1: invalidation kind 5*, the ECO plan). These runs were made on the database of
the release 1.0.1 build (``runs/build_1_0_1.rst``), kept in its build folder, with the ECO's
own stages run one after another from this checkout, FLOW_THREADS=12. The frozen design's 19
stage stamps equal those of that build, so ``make`` takes its database as current.

Size of the change
------------------

The patched copy's synthesis (97 s, the frozen design's script) gave 89,458 cells against
89,388. ``eco/cones.py`` then compared the two netlists over 16,384 patterns:

========================================== ============ ===========================
quantity                                   estimate     edit
========================================== ============ ===========================
register inputs with a new function        21           21 connected
cells in the new cones                     481          481 added
cells of the old cones without their value 461          367 removed (no load left)
nets whose wires were cleared                           736
========================================== ============ ===========================

The 21 inputs are the hit and kill registers of the eight ways, ``u_inval.sweep_scan_q``, two
registers of the operation's size field (``u_lookup.op[6]`` and ``op[8]``, each standing for
two equal bits) and two bits of the TAP's data register that load the IDCODE. Each way's cone
has about 59 cells, because the frozen netlist has no net for the VMID compare alone and the
cone builds the 8-bit compare again. Some cells of the old cones still drive other logic of the
released netlist, so the edit removes 367 of the 461. The edit's count of logic cells without a
load is the same before and after (it stops otherwise).

Outside the changed modules, 37 frozen and 29 patched registers of the relocation engine's
candidate store have no pair (the two syntheses keep other bits of the store under other
names), and seven unnamed copies of head pointers carry other numbers; they pair by their
inputs. No cone reads an unpaired register.

First cone set: a wrong match
-----------------------------

The first run matched cone boundaries by value alone (475 cells). Its edited database passed
``equiv`` against its golden netlist and ``frozen``, and the edited netlist agreed with the
patched synthesis on all 13,298 register inputs in our own simulation, but ``rtl`` failed
against the patched RTL::

    FAIL  rtl          5 of 6 items passed, 784 s
            fail registers: 2520 of 12067 registers' next states differ from the RTL: u_inval.sweep_scan_q, ...

All but one of those registers were a cascade: the check could no longer pair the recoded
state machines that depend on the sweep's end. We split the edit: the golden netlist with only
the sweep's cone failed on ``sweep_scan_q`` again, the one with the operation and IDCODE cones
passed them, and the patched synthesis itself passed. One boundary net of the sweep's cone,
a term of the core reset (leaves ``rst_n``, ``scan_mode``, ``u_core_reset.stage[1]``), had
been matched to a frozen net that also decodes the AXI write address (17 leaves). The two are
equal unless that register is written in the same cycle, which no pattern drew.

The cone finder now accepts a frozen net only if each of its values occurs in at least 256
patterns and its register and port leaves are those of the patched net. The new set has 481
cells (the sweep's cone takes the core reset's own net, and the IDCODE cones go back to the
instruction register). On it, before the layout, ``rtl`` and ``equiv`` passed::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed, 346 s
            note: not a full proof: 1 of 37611 compare points rest on 20000 random cycles (u_relocate.best_rank_q[9])

The first set's database had gone through both rounds of ECO sessions and routes before the
fault showed. Its figures are in the run table (``eco1_first_*``); it was then dropped.

Layout
------

The edit (31 s) placed each new cell at the mean of the pins it connects to and legalized with
every other cell locked (largest move 11.3 um). The way cones stand next to the registers they
feed: in the channels of pairs 0, 2 and 3, and for ways 2, 3 and part of 5 in the gaps behind
the macros, where the released placement has those slices' tag and result registers.

.. image:: eco1_cells.png

The flow's ECO sessions and route then ran twice (in ``build/eco1/first``, then in
``build/eco1``); the second round sees the new nets with their wires.

=========================== ============================================ ==========================
step                        what it did                                  time, peak memory
=========================== ============================================ ==========================
first round, SS session     5 hold buffers (hold -45 to +10 ps at SS)    89 s, 2.6 GB
first round, FF session     27 hold buffers (hold -7 to +10 ps at FF)    74 s, 2.5 GB
first round, ECO route      1,258 nets, then 20 in shorts; 176 markers   42 min, 37.8 GB
second round, SS session    6 slow-load splits, 4 slew buffers, 2 cells  99 s, 2.6 GB
                            to a faster threshold voltage: setup at SS
                            -55 to +5 ps
second round, FF session    nothing to do (hold +10 ps)                  74 s, 2.5 GB
second round, ECO route     25 nets, then 2 in shorts; 163 markers       48 min, 37.6 GB
marker round                6 nets cleared and routed again; 74 markers  22 min, 37.4 GB
                            left, none with a signal net
final stage, GDS            fill, chain order unchanged                  3 min, 4.1 GB
=========================== ============================================ ==========================

The ECO route of 25 nets took 48 minutes because the router's first passes visit the whole die
(the same cost as in release 1.0.1's ECO). The worst paths after the first round, from the
report of its route::

    Startpoint: g_way[1].u_way.u_sram.u_macro | Endpoint: g_way[1].u_way.kill_q$_SDFFE_PN0P_ | -55.259
    Startpoint: g_way[0].u_way.u_sram.u_macro | Endpoint: g_way[0].u_way.kill_q$_SDFFE_PN0P_ | -51.215

The new AOI cell that drives way 1's kill register had 18.6 fF of wire and a 422 ps slew; the
second round split those loads and met setup. The flow's own figures line after each step:

==================== ========= ======== ========= ======= ============ ============
database             setup     TNS      hold      markers design area  instances
==================== ========= ======== ========= ======= ============ ============
release 1.0.1 final  +0.001    0        -0.027    94      24,093.2     104,115
first round, routed  -0.055    -0.108   -0.027    176     24,104.2     104,261
second round, routed +0.006    0        -0.027    163     24,106.1     104,271
after marker round   +0.006    0        -0.027    74      24,106.1     104,271
==================== ========= ======== ========= ======= ============ ============

(ns and um2; the flow reads setup at SS alone and hold with both corners loaded, where the
register block's AXI paths show -27 ps that the sign-off, one corner per session, does not.)


Sign-off
--------

``make eco1-signoff THREADS=8`` (``signoff run signoff/stlb-eco1.toml -j 8 --record``) on the
final database, beside the views and the own checks, took 2,693 s and 12.3 GB::

    PASS  frozen       7 of 7 items passed, 230 s
            note: placement: frozen.except allows 367 changes
    PASS  equiv        6 of 6 items passed, 1282 s
    PASS  rtl          7 of 7 items passed, 2366 s
    PASS  slack        96 of 96 items passed, 1898 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS stlb-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty. The figures went to ``runs/signoff.csv`` under ``stlb-eco1``.

============================= =========================== ===========================
figure                        release 1.0.1               release 1.1 (ECO)
============================= =========================== ===========================
setup, worst, SS              +0.61 ps                    +6.16 ps
hold, worst, FF               +3.29 ps                    +9.99 ps
hold, worst, SS               +20.0 ps                    +21.0 ps
cells (placed, no taps, fill) 96,069                      96,225
utilization                   53.0%                       53.04%
wire                          876,707 um                  882,734 um
IR drop, worst net            1.53%                       1.53%
workload power at TT          59.48 mW                    59.52 mW
============================= =========================== ===========================

The ECO's own targets, set from the estimate before the ECO ran, and what it did:

================ ===== ========
figure           goal  measured
================ ===== ========
cells_added      600   523
cells_removed    500   367
cells_resized    100   1
cells_moved      0     0
nets_rerouted    2000  1,652
================ ===== ========

The 523 added cells are the 481 of the new cones and 42 from the ECO sessions (32 hold
buffers, 6 load splits, 4 slew buffers).

Views and own checks
--------------------

On the same database, from this checkout's rules in ``build/eco1``:

- views: 12 model and 4 constraint sessions, three at a time; ``check-views`` PASS (every view
  reads back); ``compare-views`` PASS, 25,920 figures in 12 mode and corner pairs, none
  optimistic; ``compare_abstracts: PASS outline and 541 pins of build/eco1/views/stlb.lef
  equal build/views/stlb.lef's``, and it failed the abstract with ``l1_req_valid`` on the
  south edge;
- ``scan_shift_sim: PASS 16 of 16 chains shift``, 12,006 flops in chains of 750 to 751, 7
  lockup latches; ``check_chains: PASS`` (spread 0.13%, 0 crossings without a latch);
  ``xprop_sim: PASS`` 0 unknown; ``slvt_share: PASS 4.1%``; ``idle_power: PASS`` 1.800 of
  16.400 mW (11.0%); ``check_floorplan: PASS`` in its routed form;
- each of these failed its bad input in the same run, and ``make eco1-bench-bad`` failed the
  bench on all six mutants.


What failed or went unchecked
-----------------------------

- No uninterrupted ``make -j 3 signoff`` of this commit from an empty build folder was run;
  one of release 1.1.1 (commit 0ce0a9e, the same stage inputs) ran through in 6 hours 10
  minutes with the same figures lines (``runs/build_1_1.rst``, third run).
  Two later attempts from an empty folder (``runs/build_1_1.rst``) each stopped on a fault of
  the ECO's make rules (fixed in 4b34bff, 66772b7 and 7264451); in them release 1.0.1 rebuilt
  and signed off as released, and the ECO gave the same figures lines as this record's;
  there the ECO's database gave SIGNOFF PASS under ``signoff/stlb-eco1.toml`` (28 checks; ``lock`` not applicable in the clone), its views read back and compared clean, and the own checks passed and failed their bad inputs.
  The ECO's stages ran one after another on the kept release 1.0.1 database, with other runs
  beside them (the mutant benches, the rtl bisection), so their times are not those of a
  clean run. ``make release`` on the ECO's database gave SIGNOFF PASS with 30 checks
  (``record`` 23 of 23), beside nothing but this record's writing.
- The scripted ECO does not connect new flops to the clock tree or the scan chains; this patch
  adds none, and the cone finder stops if a changed module gains a register.
- The views' sub-make was first started without ``-o build/eco1/6_route.odb`` and began to
  rebuild the flow's stages in ``build/eco1`` with the frozen RTL; it was stopped within a
  minute, before it wrote a database, and ``eco/eco1.mk`` now passes that option.
- The first cone set's database went through both rounds before ``rtl`` showed its fault.

