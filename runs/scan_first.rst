Scan stitching of the placed block
==================================

The scan stage (``make scan``, with ``FLOW_BUILD`` pointing at a copy of the placed database
of run ``place_candidates8``, the full RTL with CANDIDATES = 8) stitched the block into 16
chains. Placement had already swapped every flop outside the TAP for its SDFH twin and tied SE
to the per-bin scan enable buffers.

Stitching
---------

Each scan flop is sorted into the branch of the nearest clock gate above it, or of the clk port
when it is ungated. The stage found eight branches::

    scan: branch u_array_clock_gate.u_icg, 3646 flops
    scan: branch u_relocate_clock_gate.u_icg, 1135 flops
    scan: branch clk, 563 flops
    scan: branch u_mbist.u_clock_gate.u_icg, 49 flops
    scan: branch u_missq_clock_gate.u_icg, 1557 flops
    scan: branch u_regs.u_config_clock_gate.u_icg, 4634 flops
    scan: branch u_axi_clock_gate.u_icg, 99 flops
    scan: branch u_regs.u_counter_clock_gate.u_icg, 256 flops
    scan: 7 lockup latches
    scan: 11939 flops in 16 chains of 746 to 747

Branches follow each other from west to east, and within a branch the flops are taken in bands
of 2.7 um, alternately west to east and east to west. The order is then cut into 16 equal
pieces, so a chain crosses a branch boundary at most where two branches meet, and each of the
seven crossings got a DLLx1 latch on the launching branch's clock. The lengths differ by one
flop (0.13%), within the specification's 1%. The TAP flops and the synchronizers have an
asynchronous reset, have no scan twin and are on no chain.

The chains are traced again from the database after legalization, from each ``scan_in`` port
through buffers, inverters and lockup latches to its ``scan_out`` port, and every SE pin is
traced back to ``scan_en``. The stage writes the order to ``build/stlb/scan_chains.txt`` and
the polarity of each chain to ``build/stlb/test_note.rst``. Chains 0 to 2 hold 747 flops and
3 to 15 hold 746, and no inverter lies between the flops, so the first three deliver
``scan_in`` inverted.

Checks on bad input
-------------------

The trace was run on the stitched scratch database with two faults planted by hand::

    good: 0
    open SI: 1 scan: _08751_ leads to 0 chain elements, not one
    SE tied: 1 scan: SE of g_way\[0\].u_way.entry\[29\]$_DFF_P_ is not driven from scan_en
    restored: 0

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - stitched
   * - scan flops on chains
     - 0
     - 11,939
   * - chain length (flops)
     - none
     - 746 to 747
   * - lockup latches
     - 0
     - 7

The timing figures of this stage are read with the flow's own constraints, in which the BIST
state and ``scan_en`` are free, and are not comparable with the placement's. The scan shift
simulation was not run in this stage.
