IR drop: bump model and strap width
===================================

The first whole sign-off run measured 4.19% on VDD and 8.42% on VSS at way 7's macro, against
2.4%. Each bump was then one source point of 1.6 um on its M9 strap. We read the check's
voltage and current files (``ir/VSS.voltage.csv``, ``ir/VSS.current.csv``) and reran its
analysis script from its output folder with other sources, and once on a copy of the final
database with wider straps. These reruns are experiments on the final database of the first
sign-off run. A run of the ``power`` and ``ir`` checks with the new sources on the same
database then gave the figures of record::

    fail drop/VDD: 3.1439 % (at most 2.4), 22 mV at clkbuf_5_13__f_clk_array (108.918, 112.05)
    fail drop/VSS: 3.3953 % (at most 2.4), 23.8 mV at g_way[7].u_way.u_sram.u_macro (251.259, 136.416)
    note: static, with ideal supplies: VDD at the 66 points of power.sources; VSS at the 64 points of power.sources

Cause
-----

VSS dropped at least 34.6 mV everywhere, even at the cells under a bump, while VDD dropped
4.9 mV there. The current files showed why. From the source at (20.2, 75.0) um, 6.4 mA ran
20 um up the M9 strap to the next VSS M8 strap at y = 95.2 um, and only 0.9 mA went to the
one at y = 70.2 um, 4.8 um below::

    M9,20.2000,75.0000,M9,20.2000,75.8710,6.445e-03
    ...
    M9,20.2000,83.8710,M9,20.2000,84.6710,6.445e-03
    M9,20.7130,70.8270,M9,20.7130,94.4590,9.364e-04

The VSS points lie 4.8 um above their M8 straps and the VDD points 3.2 um below theirs, and the
analysis mesh of a strap around a single point carried the current mainly one way. A bump's
pad is 16 um wide and lands on its strap over that whole length, which covers the M8 crossing
in both cases. The sources now follow the pad: seven points 2.4 um apart along the strap under
each bump (``[power]`` in ``signoff/stlb.toml``).

Figures
-------

========================================== ========== ==========
sources, M9 and M8 strap widths            VDD        VSS
========================================== ========== ==========
one point a bump, 1.6 and 1.6 um           4.19%      8.42%
seven points a bump, 1.6 and 1.6 um        3.14%      3.40%
seven points a bump, 6.4 and 1.6 um        2.40%      2.71%
seven points a bump, 6.4 and 2.0 um        2.28%      2.54%
seven points a bump, 6.4 and 6.4 um        1.85%      1.90%
========================================== ========== ==========

The last three rows are copies of the database with wider straps, not layouts of the flow. The
worst place was way 7's macro in the first two rows.

With the pad model the drop is spread over the macro row, 15 to 22 mV in 12.5 um bins across
the upper half of the block, and 3 to 15 mV below it. The macros draw about 43 of the 59 mW.
Most of the drop lies in the M8 and M9 straps, each 1.6 um wide at 0.4 ohm a square, which
carry a bump's current up to 50 um. Widening both to 6.4 um about their centres, with the
V7 and V8 vias left as they were, brought both rails under the limit. M9 alone was not enough.
The technology LEF limits M8 to 2.0 um (MAXWIDTH), so M8 needs about three straps of each net
where it has one now.

Open
----

The grid in the flow still has straps of 1.6 um. M8 and M9 carry no signal, so the next
rebuild from the floorplan should widen the M9 straps and put about three M8 straps of at most
2.0 um where one is now, as the plan's note on straps over the macro row intended. Not
checked: DRC of such straps, and current density, which sign-off does not judge.
