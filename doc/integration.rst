Arlberg-STLB integration notes
==============================

These notes are for the chip integration of ``stlb``, one copy per core. The
block is delivered flat and hardened, with its own power grid up to M9, and
is placed under the core's bump array. Ports and registers are specified in
*Arlberg-STLB interface*, and the structure and budgets in *Arlberg-STLB
plan*.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/views/``.

================ ==================================================================
file             contents
================ ==================================================================
``stlb.gds``     layout, streamed from the final database with the kit's layer map
``stlb.lef``     abstract: outline, pins on M4 to M7, obstructions up to M9
``stlb_*.lib``   timing models at SS, TT and FF, one corner per session
``stlb.v``       final netlist with scan chains
``stlb.sdc``     the functional-mode constraints
``stlb_*.spef``  parasitics at the slow and fast corners
================ ==================================================================

The Liberty models are written from constraints without a driving cell on
the clock port, so their arcs do not include the port driver.

Clocks and resets
-----------------

=============== =============================================================
port            what the chip must provide
=============== =============================================================
``clk``         core clock, 800 MHz; 100 MHz during scan shift
``clk_axi_en``  high in the ``clk`` cycle before each edge of the 400 MHz AXI
                clock, driven from a ``clk`` register of the AXI divider
``rst_n``       core reset, any timing; released synchronously inside
``axi_aresetn`` AXI reset, synchronous to the AXI clock
``tap_tck``     25 MHz test clock, asynchronous to ``clk``
``tap_trst_n``  TAP reset, asynchronous
=============== =============================================================

The AXI clock is made inside the block by gating ``clk`` with
``clk_axi_en``. The AXI master must therefore be clocked by the same divided
clock, with its edges on the ``clk`` edges that follow a cycle in which
``clk_axi_en`` is high. In scan test, ``rst_n`` drives the core reset
directly and must be held low for at least two ``clk`` cycles. Through the
at-speed capture cycles it must stay high, because the capture-mode
constraints hold it there and leave its paths untimed.

Each reset may be asserted alone. The block closes the ports of that domain
at once, and the effect of each reset alone is given in the interface note.

Pins and floorplan
------------------

The outline is a 3:2 rectangle. The L1 request and response ports are on
the west edge, the walker ports on the east edge, and the AXI, TAP, scan,
clock and reset pins on the south edge, with ``clk`` at its centre. The eight
SRAMs are in one row along the north edge. Signal pins are on M4 to M7, and
the block routes signals on M1 to M7 only. M8 and M9 carry the power mesh.

Power
-----

The block has one supply, VDD at 0.7 V, and ground VSS. Its M9 straps lie
under the core's bump array at a 50 um pitch, with VDD and VSS bumps
alternating, so the chip connects the bumps straight down to them. Under
each bump column lie two VSS straps and two VDD straps, each 2.0 um wide
and 1.0 um from the next, with centres 4.5 and 1.5 um west of the column
for VSS and 1.5 and 4.5 um east of it for VDD, so a 16 um pad covers both
straps of its net; the same group repeats half-way between columns. M8
carries 2.0 um straps, VDD and VSS alternating at 4.2 um
(``flow/stlb/pdn.tcl``). This grid has not yet been through a routed build:
the last one had a single 6.4 um M9 strap of each net, which breaks the
rule deck's 2.0 um maximum width on M9 (the README's open list). The
block's own static IR drop is held to 2.4% at the sustained workload's power
(3% at 1.25 times it), with each SRAM counted at 3 mW. The chip's share of
the drop budget above the block's straps is the chip's own.

Timing budgets
--------------

Port budgets hold in every mode and count from the mean clock arrival at the
block's registers.

============== ============= ==============================
ports          clock         outside the block
============== ============= ==============================
``l1_*``       ``clk``       500 ps, inputs and outputs
``ptw_*``      ``clk``       625 ps, inputs and outputs
``axi_*``      ``clk_axi``   1,375 ps, inputs and outputs
``tap_*``      ``tck``       half a period
============== ============= ==============================

Test
----

Scan uses 16 chains between ``scan_in[i]`` and ``scan_out[i]``, with
``scan_mode`` and ``scan_en``. The chain order, the inversion of each chain
and the TAP instruction codes are in the *Arlberg-STLB test note*, which
``make views`` writes beside the other views. Memory BIST is started and read
through the TAP, as the interface note describes.
