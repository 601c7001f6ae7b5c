Second whole sign-off run, on a build from an empty build folder
================================================================

This session's ``build/`` started empty. The flow of commit 4fab6bc (grid of commit d333765:
6.4 um M9 straps, three pairs of 2.0 um M8 straps) ran every stage: synthesis to the clock tree
as before, global route in one session for each corner (``runs/grt_corners.rst``), detailed
route with 14 threads, and the ECO sessions. The ECO route stopped with DRT-0206
(``runs/eco_third.rst``), so the final stage read the routed database::

    make -j 3 signoff FINAL_FROM=6_route THREADS=12 FLOW_THREADS=8

It ran the final stage of commit fe4f662 (368 s), then the sign-off command
(``signoff run signoff/stlb.toml -j 12 --record``, 4,678 s to its verdict) and the own checks
side by side. The views sub-make was stopped by hand: it found the global route scripts changed
by later commits (b05f0f7, 2cac81b) and began global and detailed route again in the same
folder. The views were then written from the same final database by the recipes of
``flow/backend.mk`` run by hand (``flow/lib/views.tcl`` for SS, TT and FF).

Verdict
-------

::

    SIGNOFF FAIL stlb (not signed off): 24 passed; failed: ir, drc, slack; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Checks that passed include lock, design, size, structure, equiv, lvs, bench, coverage,
gatesim (24 of 24), placement, crossings, mutants, power, parasitics, corners, rtl, grid,
macros, routing (0 opens, 0 shorts, 0 rule violations), clocks (41 of 41), sdc, constrained,
exceptions and goals. The own checks passed on the final database and each failed on its bad
input: scan shift (16 of 16 chains), four-state (0 unknown), SLVT 3.4%, idle power 8.2%, chains
(16 of 746 to 747 flops, 7 lockup latches) and the floorplan.

Misses::

    FAIL  ir           2 of 4 items passed, 3743 s
            fail pending/drop/VDD: nothing fails under the pending row stlb:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row stlb:ir:drop/VSS: remove the row
    FAIL  drc          3 of 4 items passed, 2317 s
            fail rule/M9.W.5: 8 of 'Max. width of M9 : 2000nm' at (167.80, 89.91) in stlb, ...
    OPEN  electrical   13 of 25 items passed, 2660 s
            fail slew/func/SS: 330 pins over; worst u_relocate.store_entry[1][405]$_DFFE_PP_/SE 0.5295 ns (at most 0.32)
            fail slew/func/FF: 98 pins over; worst u_relocate.store_entry[1][149]$_DFFE_PP_/SE 0.5575 ns (at most 0.32)
    FAIL  slack        85 of 97 items passed, 2668 s
            fail pending/output_setup/shift/SS: nothing fails under the pending row ...: remove the row
            fail setup/func/SS: -0.063438 ns (at least 0), g_way[7].u_way.bist_expect_invert_q$_DFFE_PP_/QN
                to g_way[5].u_way.bist_fail$_SDFFE_PP0P_/D; 10 of 25078 endpoints miss, by 0.193 ns in all
            fail hold/func/SS: -0.0002 ns (at least 0), scan_in[6] to u_regs.staged_key[248]$_SDFFE_PN1P_/SI
            fail hold/shift/FF: -0.002249 ns (at least 0), l1_rsp_ready to u_response.head_q[0]$_SDFFE_PN0P_/D

- ir: the drop is 1.41% on VDD and 1.80% on VSS (9.85 and 12.6 mV at way 7's macro), against
  2.4%; with 1.6 um straps it was 3.14% and 3.40%. Only the two pending rows failed, and they
  are removed.
- drc: the deck allows M9 at most 2.0 um wide, and the technology LEF gives no such limit for
  M9 (it does for M8). The grid now has two 2.0 um M9 straps of each net under every bump
  column (commit bba581e), not yet built through routing, so its drop is not measured.
- slack: the AXI reset paths in shift mode now pass (their pending row is removed), since the
  global route's FF session took their hold buffers out. Setup misses by 63.4 ps on the BIST
  compare paths across the macro row and by up to 23 ps in u_relocate; hold by 0.2 ps at SS and
  2.1 ps at FF.
- electrical: every miss is slew; capacitance passes, and the reset-bypass inverter of the
  first run is repaired. The worst pins are scan enables behind long repeater nets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (``runs/signoff_first.rst``)
     - this run
   * - verdict
     - FAIL: 23 passed; structure, crossings, ir, slack, electrical failed
     - FAIL: 24 passed; ir (pending rows only), drc, slack failed; electrical open
   * - setup slack
     - -17.5 ps
     - -63.4 ps
   * - hold slack
     - -16.4 ps
     - -2.2 ps
   * - output_setup in shift, AXI reset paths
     - -18.7 ps
     - met
   * - IR drop VDD / VSS
     - 4.19% / 8.42% (3.14% / 3.40% with pad sources)
     - 1.41% / 1.80%
   * - slew misses at SS
     - 73 loads of one inverter, up to 1.876 ns
     - 330 pins, up to 0.530 ns (0.558 ns at FF)
   * - cell area, utilization
     - 12,130 um2, 49.8%
     - 12,137 um2, 49.9%
   * - wire length
     - 829,929 um
     - 833,826 um
   * - workload power at TT
     - 58.6 mW
     - 58.6 mW

Trials after the run
--------------------

- The grid of commit bba581e (two 2.0 um M9 straps of each net under every bump column and
  between columns) was built on a copy of the final database by ``pdngen -ripup`` and
  ``flow/stlb/pdn.tcl``; the signal wires lie on M1 to M7 and were left as they are. A query read
  20 M9 straps of 2.0 um and 21 M8 straps of 2.0 um on each net.
  ``signoff run --only power,ir``, with the configuration of that commit pointed at the copy,
  passed: VDD 1.4806% (10.4 mV), VSS 1.773% (12.4 mV), both at way 7's macro. DRC was not run
  on the copy.
- ``signoff run --only slack,electrical,drc`` with the rewritten ``signoff/pending`` on the
  same final database: slack OPEN (85 of 96 items passed), electrical OPEN (13 of 25) and
  drc OPEN (3 of 4), so the new rows cover every miss of those three checks.

The layout picture ``runs/stlb_route.png`` is this run's (``make final``, M2 to M7).
