Placement of the full block
===========================

These runs placed the full RTL on the planned floorplan: the eight macros in one row under
the north edge, 20 um channels, 8 um side strips and 52% planned utilization. Timing is at SS
in mode ``func`` with ideal clocks, 5% derates and the 40 ps setup uncertainty. Hold is read
with ideal clocks and says nothing yet. Routing, DRC and the clock tree were not run.

Scan enable net
---------------

The first attempt stopped in timing-driven global placement. With ABC's buffers removed,
repair_design spent more than ten minutes without ending an iteration, and a stack sample
showed it re-estimating one net's parasitics inside ``repairNet``. The nets with the most
loads at that point were::

    11378 scan_en
     4635 u_regs.clk_config
     4625 _037023_
     3655 clk_array

The scan replacement had put every SE pin on the one ``scan_en`` net. Each 20 x 20 um bin of
flops now gets its own scan enable buffer after the first global placement (96 buffers), so
the resizer sees nets of about a hundred loads. The same repair then took about four minutes
and the placement stage ended in 657 s.

AXI readies
-----------

The first complete run reported::

    wns -0.4635 ns
    tns -1.3795 ns
      -463.5   7 u_core_reset.stage[1]$_DFF_PN0_/QN -> axi_arready
      -458.2   7 u_core_reset.stage[1]$_DFF_PN0_/QN -> axi_awready
      -457.8   7 u_core_reset.stage[1]$_DFF_PN0_/QN -> axi_wready
        28.0  22 u_relocate.pair_q[1]$_DFFE_PP_/QN -> u_relocate.state[2]$_SDFFE_PN0P_/D

The AXI readies were ANDed with ``core_rst_n``, which ``clk`` launches at 1,250 ps, an edge on
which ``clk_axi`` does not rise. ``clk_axi`` captures the output at 2,500 ps with its 1,375 ps
budget, which leaves -125 ps before any logic. No placement or exception could mend that. The
RTL now gates the readies with a copy of the core reset released on an AXI edge
(``core_rst_axi_n``), and these paths no longer appear.

Walker outputs and the L1 valid
-------------------------------

The RTL then grew by about a fifth. Two runs on it without timing repair both left -0.060 ns
besides the AXI readies, and the second showed::

    -60.4  12 l1_req_valid -> u_lookup.ready_q$_SDFF_PN0_/D
    -58.2  11 u_core_reset.stage[1]$_DFF_PN0_/QN -> ptw_miss_valid
    -37.6     ptw_inv_ready (output)
    -37.3     ptw_fill_ready (output)
    -22.1     u_relocate.level_q[0]$_SDFFCE_PN0P_/D

The walker valids and readies are gated by the core reset, whose net feeds thousands of
loads. repair_design builds that tree for slew alone, so the output gates sat behind five
levels of buffers (500 ps). The L1 valid enters an XOR chain of six gates on its way to
``u_lookup.ready_q``, which the placer put 166 um from its pin. We added
``repair_timing -setup`` after repair_design. Run alone on the second database it took 74 s,
isolated the critical loads and left only the AXI readies and one path of -3.9 ps failing.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - grown RTL, no timing repair
     - with repair_timing
   * - cells after synthesis
     - 79,676
     - not kept
     - 95,965
   * - WNS / TNS (ns)
     - -0.464 / -1.379
     - -0.494 / -4.196
     - -0.011 / -0.012
   * - worst slack besides the AXI readies (ns)
     - +0.028
     - -0.060
     - -0.011
   * - global placement overflow
     - 0.099
     - not kept
     - 0.099
   * - Vt mix (LVT / RVT / SLVT)
     - 24,887 / 57,889 / 2,902
     - 24,690 / 57,078 / 3,466
     - 29,197 / 66,220 / 6,565
   * - placement stage (s)
     - 657
     - 650
     - 1,056

The last run's paths lie in the RTL::

    -11.4  27 u_relocate.pair_q[0]$_DFFE_PP_/QN -> u_relocate.current_age_q[0][7]$_DFFE_PP_/D
     -0.2  26 u_relocate.pair_q[0]$_DFFE_PP_/QN -> u_relocate.current_age_q[0][6]$_DFFE_PP_/D
      5.3  12 l1_req_vpn[26] -> u_lookup.request_page_q[99]$_DFFE_PP_/D
      5.4  30 u_relocate.pair_q[0]$_DFFE_PP_/QN -> u_relocate.request$_SDFFE_PN0P_/D

The relocation engine's paths from ``pair_q`` to ``current_age_q``, ``request`` and ``state``
run through 24 to 30 cells in one cycle. They meet the placement target (-0.06 ns) only just,
and the clock tree and routing will take more. The 1,056 s run shared the machine with other
jobs, and its stage took 60% longer than the one before.

The placement picture, stlb_place.png, shows that global placement packed the cells into the south band and the
channels of pairs 1 to 3. The channel of pair 0 and the strip west of it stayed nearly empty,
so the way slices of ways 0 and 1 sit in the band.
