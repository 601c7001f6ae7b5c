First whole sign-off run
========================

``signoff run signoff/stlb.toml -j 12 --record`` ran on the final database of this session
(``make final``: fill, net renaming, chain check, DEF, netlist and SPEF, then the GDS). The ECO
stage had not finished (run ``eco_first``), so the final stage read the routed database of run
``route_second``. It is the first run of every check on a routed layout.

Checks that passed
------------------

lock, design, size, equiv, coverage, bench, gatesim (24 of 24: every bench run on the
synthesized and the final netlist from three random starts and from all ones, the BIST run
included), grid, lvs, drc, macros, placement, mutants, power, rtl, parasitics and corners. Some
of their notes::

    PASS  equiv        6 of 6 items passed, 1300 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  gatesim      24 of 24 items passed, 1724 s
    PASS  lvs          7 of 7 items passed, 2040 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed, 2317 s
    PASS  power        4 of 4 items passed, 2534 s
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  rtl          7 of 7 items passed, 2728 s
            note: not a full proof: 1 of 37415 compare points rest on 20000 random cycles (u_relocate.best_rank_q[9])

Misses
------

::

    FAIL  structure    5 of 7 items passed, 99 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    FAIL  crossings    4 of 8 items passed, 1922 s
            fail unlisted/func: 12 crossings with no [[crossing]] entry: u_mbist.done_q (clk) to u_tap.u_status_sync.meta[0] (tck), ...
            fail synchroniser/tap_trst_n: tap_trst_n: matches no crossing that an earlier entry has not taken
    FAIL  electrical   10 of 25 items passed, 2757 s
    FAIL  slack        80 of 96 items passed, 2772 s
            fail setup/func/SS: -0.017498 ns (at least 0), u_relocate.level_q[0]$_DFFE_PP_/QN to u_relocate.current_valid_q[1]$_DFFE_PP_/D; 4 of 25078 endpoints miss
            fail hold/func/SS: -0.015981 ns (at least 0), scan_in[8] to g_way[7].u_way.read_data[66]$_DFFE_PP_/SI; 4 of 25066 endpoints miss
            fail hold/func/FF: -0.007248 ns (at least 0), ptw_fill_ppn[39] to u_missq.fill_ppn[39]$_DFFE_PP_/D; 10 of 25066 endpoints miss
            fail output_setup/shift/SS: -0.018727 ns (at least 0), axi_aresetn to axi_awready; 4 of 189 endpoints miss
    FAIL  ir           0 of 2 items passed, 3046 s
            fail drop/VDD: 4.1863 % (at most 2.4), 29.3 mV at g_way[7].u_way.u_sram.u_macro (251.259, 136.416)
            fail drop/VSS: 8.4183 % (at most 2.4), 58.9 mV at g_way[7].u_way.u_sram.u_macro (251.259, 136.416)

- structure and crossings: the design is as specified. The configuration now lists the two
  constant response bits and the four unread address bits under ``[[allow]]`` and the BIST
  status and run-request synchronizers under ``[[crossing]]``, and drops the ``tap_trst_n``
  entry, which the constraints time as a TCK input. ``signoff run --only structure,crossings``
  on the same database then passed both (7 of 7 and 8 of 8 items).
- electrical: all the slew misses are loads of one inverter of the reset bypass (73 loads,
  up to 1.876 ns at SS), a net that the flow's timing holds constant.
- slack: the setup and most hold misses are the repair that the ECO stage would have made.
  The AXI reset paths need an RTL change (the README's open list).
- ir: the grid is fed at the bumps, as ``[power] sources`` gives them. The worst point is the
  east end of the macro row. The VSS drop is twice the VDD drop because the nearest VSS bumps
  to way 7 are 39 and 61 um away, against 11 um for VDD.

Every miss is a row of ``signoff/pending``.
