First placement of the full block
=================================

The block was placed from the full RTL on the floorplan of the plan: a 260.3 x 173.3 um core
at 52% planned utilization, the eight macros in one row under the north edge, 20 um channels
and 8 um side strips. Timing is at SS in mode ``func`` with ideal clocks, 5% derates and the
40 ps setup uncertainty.

Scan enable net
---------------

The first attempt stopped in timing-driven global placement. After ABC's buffers had been
removed the resizer's repair_design spent more than ten minutes without finishing an iteration,
and a stack sample showed it re-estimating one net's parasitics inside ``repairNet``. The nets
with the most loads at that point were::

    11378 scan_en
     4635 u_regs.clk_config
     4625 _037023_
     3655 clk_array

The scan replacement had tied every SE pin to the one ``scan_en`` net. We now give each bin of
20 x 20 um its own scan enable buffer after the first global placement (96 buffers), so the
resizer sees nets of about a hundred loads. The same step then took about four minutes, and
placement ended in 657 s.

Worst paths
-----------

The run reported::

    wns -0.4635 ns
    tns -1.3795 ns
    hold 0.0037 ns

Only three endpoints fail, all the same way::

    -463.5   7 u_core_reset.stage[1]$_DFF_PN0_/QN -> axi_arready
    -458.2   7 u_core_reset.stage[1]$_DFF_PN0_/QN -> axi_awready
    -457.8   7 u_core_reset.stage[1]$_DFF_PN0_/QN -> axi_wready
      28.0  22 u_relocate.pair_q[1]$_DFFE_PP_/QN -> u_relocate.state[2]$_SDFFE_PN0P_/D
      30.7  13 l1_req_vpn[18] -> u_lookup.request_page_q[51]$_DFFE_PP_/D

The AXI readies are ANDed with ``core_rst_n``, the output of the core reset synchronizer. That
flop is launched by ``clk`` at 1,250 ps, an edge on which ``clk_axi`` does not rise, and the
output is captured by ``clk_axi`` at 2,500 ps with its 1,375 ps output budget. The path has
-125 ps before any logic, so no placement or sizing can close it. The RTL must bring the core
reset into the AXI domain through a register on ``clk_axi`` before it gates the readies. This
is left to the RTL, and no exception was written for it.

Every other endpoint met timing. The closest are the relocation engine's next-state logic
(22 cells from ``u_relocate.pair_q`` to ``u_relocate.state``) and the L1 request registers
behind the 500 ps input budget (11 to 13 cells).

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - with the scan enable buffers
   * - stage reached
     - global placement, stopped
     - detailed placement
   * - WNS / TNS (ns)
     - not reached
     - -0.464 / -1.379
   * - worst slack without the AXI reset paths (ns)
     - not reached
     - +0.028
   * - global placement overflow
     - not reached
     - 0.099
   * - cell area after repair (um2)
     - not reached
     - 10,722
   * - instances by Vt (LVT / RVT / SLVT)
     - not reached
     - 24,887 / 57,889 / 2,902

Hold was read with ideal clocks and means nothing yet. Routing, DRC and the clock tree were
not run here.
