Fourth whole sign-off run: the ECO database, slew met, one short and three timing misses
=========================================================================================

Build
-----

``make -j 3 signoff FLOW_THREADS=14 THREADS=11`` on commit 1f11da0 (default ``FINAL_FROM``,
now ``6_eco_clean``). The stages up to the ECO route came from the same build folder: the ECO
route of commit 7693d8a and the new marker round (``runs/eco_fifth.rst``). After them came the
final stage (275 s), the GDS, the layout picture, the views (one session a corner), the
project's own checks, and ``signoff run signoff/stlb.toml -j 11 --record``. The sign-off
command ran from about 01:39 to 03:02 (routing was the last check, at 5,114 s). Pending was
empty for this run (commit c9f584f).

Verdict
-------

::

    SIGNOFF FAIL stlb (not signed off): 25 passed; failed: routing, lvs, slack;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, size, structure, equiv, crossings, coverage, bench, grid, placement,
gatesim (24 of 24), macros, parasitics, electrical (25 of 25), corners, power, drc, mutants,
rtl, ir, exceptions, constrained, clocks (41 of 41), sdc and goals.

Misses, as the command printed them::

    FAIL  routing      4 of 6 items passed, 5114 s
            fail rules/Short/M6: 1 in .../routing/violations.txt: clknet_0_clk_regs and net13194 at 125.604 78.544 um
            fail shorts: 1 shorts: clknet_0_clk_regs to net13194 on M6 at 125.604 78.544 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  lvs          6 of 7 items passed, 635 s
            fail shorts: 1 shorts: clknet_0_clk_regs to net13194
    FAIL  slack        88 of 96 items passed, 2283 s
            fail setup/func/SS: -0.007135 ns (at least 0), g_way[7].u_way.bist_expect_invert_q$_DFFE_PP_/QN
                to g_way[3].u_way.bist_fail$_SDFFE_PP0P_/D; 1 of 25078 endpoints miss
            fail hold/func/SS: -0.001988 ns (at least 0), scan_in[2] to u_regs.active_key[1494]$_DFFE_PP_/SI
            fail output_setup/shift/SS: -0.023946 ns (at least 0), axi_aresetn to axi_wready; 1 of 189 endpoints miss
            fail hold/shift/SS: -0.002127 ns, the same hold endpoint
            (setup and hold the same in capture and mbist)

- routing and lvs: the one short is the router's last Short marker after the marker round
  (``runs/eco_fifth.rst``). The router's other marker, an M6 spacing at
  ``clknet_1_0_0_clk_relocate``, is not a miss here: the command holds nets with a non-default
  rule to the LEF's spacing. drc passed on the 98 windows that the deck ran (of 486). The short
  was not in them.
- slack: the ECO route ended at +3 ps of setup at SS. The marker round laid the clock root nets
  again (``clk``, ``clk_axi``, ``clknet_0_*``), and setup at SS is now -7.1 ps on the BIST compare
  path across the macro row. The shift mode's port budget at SS misses by 23.9 ps from
  ``axi_aresetn`` to ``axi_wready``, and one scan-input hold endpoint misses by 2.0 to 2.1 ps at SS.
  FF and TT are met: setup +242 ps at FF, +178 ps at TT; hold +5.0 ps at FF, +5.6 ps at TT.
- electrical: met in every mode and corner. The ECO's SS session repaired the slew at the 20%
  margin; the run before had 45 pins over at SS.
- ir: 1.48% on VDD and 1.77% on VSS (12.4 mV at way 7's macro) against 2.4%.

The own checks passed on the final database and each failed on its bad input: scan shift (16 of
16 chains, 11,939 flops, 7 lockup latches, on ``6_final.v``), four-state (0 unknown), SLVT 3.5%
(LVT 20,170, RVT 68,556, SLVT 3,193 of 91,919 cells), idle power 8.2% (1.73 of 21.0 mW),
chains (16 of 746 to 747 flops, spread 0.13%), and the floorplan.

signoff/pending now lists these six items with their figures and causes. A partial run with
those rows (``signoff run signoff/stlb.toml --only routing,lvs,slack -j 8``, its own ``--out``)
was started after this run; its result is under "Partial run with the pending rows" below, if
it finished before this record landed.

Figures (``runs/signoff.csv``, recorded by this run)
----------------------------------------------------

Cell area 12,201.0 um2 in 91,919 placed cells (100,063 instances with taps); utilization
49.99% of a 47,354 um2 core; die 268.704 x 179.820 um; wire 822,550 um with 1,016,236 vias;
power 58.53 mW at TT on the workload, 42.69 mW of it in the macros; worst setup -0.024 ns
(shift, SS) and hold -0.002 ns (shift, SS).

Partial run with the pending rows
---------------------------------

``signoff run signoff/stlb.toml --only routing,lvs,slack -j 8 --out build/signoff-pending4``
on the same final database, commit bd0e8e4. lvs (489 s) and slack (1,464 s) were OPEN, with
every failing item under its pending row::

    OPEN  lvs          6 of 7 items passed, 489 s
    OPEN  slack        88 of 96 items passed, 1464 s

routing had not finished when this record landed. Its two rows name the items that the whole
run printed, but no run has shown them OPEN.
