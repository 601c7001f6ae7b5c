Third whole sign-off run: the 2.0 um M9 grid routed, setup met, drc and IR clean
================================================================================

Build
-----

One ``make -j 3 signoff FLOW_THREADS=14 THREADS=11`` on commit 31ee339 ran every stage from
the floorplan (the synthesized netlist's inputs were unchanged) through detailed route and the
ECO sessions; the ECO route stopped with DRT-1231, and make with it (``runs/eco_fourth.rst``).
The final stage and the sign-off then ran on the routed database::

    make -j 3 signoff FINAL_FROM=6_route FLOW_THREADS=8 THREADS=11

A first start of this command, on commit 31ee339, began the sign-off command on the GDS of the
build before: make had taken ``6_final.gds`` as current, since the rule that ties the DEF to
the final database had no recipe, and the views sub-make streamed the new GDS two minutes
later. That run was stopped after five minutes, the rule got an empty recipe (commit e2f6a50),
and the command was started again on commit e2f6a50. It streamed nothing new (the GDS of
19:19 is newer than the DEF it was streamed from), drew the layout picture, and ran the
sign-off command (``signoff run signoff/stlb.toml -j 11 --record``, 3,955 s to its verdict),
the views and the own checks side by side. The final stage (217 s) and the GDS come from the
first start, whose final stage read the same routed database with the same scripts.

Verdict
-------

::

    SIGNOFF FAIL stlb (not signed off): 25 passed; failed: drc, slack; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Checks that passed: lock, size, structure, design, bench, grid, equiv, coverage, placement,
gatesim (24 of 24), crossings, macros, lvs, power, mutants, parasitics, corners, rtl, ir,
exceptions, constrained, clocks (41 of 41), sdc, routing and goals. The own checks passed on
the final database and each failed on its bad input: scan shift (16 of 16 chains, 11,939
flops, 7 lockup latches), four-state (0 unknown), SLVT 3.4% (LVT 20,134, RVT 68,416, SLVT
3,161 of 91,711 cells), idle power 8.2% (1.73 of 21.0 mW), chains (16 of 746 to 747 flops,
spread 0.13%) and the floorplan.

Misses::

    FAIL  drc          3 of 4 items passed, 2176 s
            fail pending/rule/M9.W.5: nothing fails under the pending row stlb:drc:rule/M9.W.5: remove the row
    OPEN  electrical   13 of 25 items passed, 2414 s
            fail slew/func/SS: 45 pins over; worst u_relocate.new_entry_q[105]$_DFFE_PP_/SE 0.4357 ns (at most 0.32)
            fail slew/func/TT: 13 pins over; ...
            fail slew/func/FF: 17 pins over; worst ... 0.444 ns (at most 0.32)
            (the same in shift, capture and mbist)
    FAIL  slack        84 of 97 items passed, 2420 s
            fail pending/setup/*/SS: nothing fails under the pending row stlb:slack:setup/*/SS: remove the row
            fail hold/shift/SS: -0.006796 ns (at least 0), scan_in[7] to g_way[3].u_way.index_q[4]$_DFFE_PP_/SI;
                2 of 25068 endpoints miss, by 0.008476 ns in all
            fail hold/shift/FF: -0.002908 ns (at least 0), scan_in[6] to u_regs.staged_key[248]$_SDFFE_PN1P_/SI
            (hold misses of the same two endpoints in every mode at SS, TT and FF)

- drc: the deck ran 258 rules with no marker outside the 16 rules that the command does not
  judge (62,002 markers there); gds/wires and gds/cells pass. The 2.0 um M9 straps cured
  M9.W.5, and its pending row is removed.
- ir: 1.48% on VDD and 1.77% on VSS (10.4 and 12.4 mV, at way 7's macro) against 2.4%; the
  copy of the build before, regridded by pdngen, had read the same (``runs/signoff_second.rst``).
- slack: setup is met in every mode (+2.1 ps worst); its pending row is removed. Hold misses by
  6.8 ps at SS and 2.9 ps at FF, on two scan-input paths. The ECO sessions had repaired hold to
  +10 ps at each corner, but their route did not finish.
- electrical: 45 pins over the slew limit at SS, down from 330, worst at the scan enables of
  u_relocate's ``new_entry_q`` flops (436 ps). The ECO's SS session found 116 nets over the
  20% margin on the routed wires and repaired them, without the route.

signoff/pending now holds two rows, hold and slew, with these figures. The setup and drc rows
are removed. A partial run on the same final database with the new rows
(``signoff run signoff/stlb.toml --only slack,electrical -j 12``, its own ``--out``, 1,208 s)
gave both checks OPEN::

    SIGNOFF PARTIAL stlb (not signed off): 0 passed; open: slack, electrical; not run: ...

so the two rows cover every miss of those checks. drc and ir were not run again: in the whole
run only their stale pending rows failed.

Figures (``runs/signoff.csv``, recorded by this run)
----------------------------------------------------

Cell area 12,182.3 um2 (91,711 cells; 99,855 instances before fill, 821,803 with it), core
47,354 um2, die 48,318 um2, routed utilization 49.95% (check ``placement``), wire 826,155 um,
workload power 58.55 mW at TT (42.7 mW in the macros), setup slack +0.002065 ns, hold slack
-0.006796 ns, 101,244 timed endpoints.

Layout picture: ``runs/stlb_route.png`` (M2 to M7, drawn by ``make final`` from this GDS).
