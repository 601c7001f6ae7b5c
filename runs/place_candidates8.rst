Placement with eight candidates
===============================

After CANDIDATES was set to 8 (run record *CANDIDATES from the cell count*), the flow ran from
synthesis to detailed placement on the same floorplan scripts, at 6 threads, in a build folder
of its own so that the back-end runs on the earlier placement were not disturbed. Timing is at
SS in mode ``func`` with ideal clocks, 5% derates and the 40 ps setup uncertainty.

The run reported::

    wns 0.0003 ns
    tns 0.0000 ns
    hold -0.0011 ns
    Design area 22939 um^2 48% utilization.
    place: instances by Vt L 26358 R 65085 SL 3031

The closest endpoints are the L1 request registers behind the 500 ps input budget (13 to 17
cells, from ``l1_req_vpn[20]`` and ``[21]``, the bits that feed the rotation and the per-pair
page numbers) and the relocation engine's next-state logic (21 to 30 cells from
``u_relocate.level_q`` and ``u_relocate.pair_q``)::

     0.3  17 l1_req_vpn[21] -> u_lookup.request_page_q[139]$_DFFE_PP_/D
     2.3  21 u_relocate.level_q[0]$_DFFE_PP_/QN -> u_relocate.current_present_q[1]$_DFFE_PP_/D
     5.1  30 u_relocate.pair_q[1]$_DFFE_PP_/QN -> u_relocate.state[0]$_SDFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - 16 candidates (run record *First placement of the full block*, after repair)
     - 8 candidates
   * - synthesized cells
     - 95,965
     - 88,698
   * - flops
     - 13,379
     - 12,025
   * - placed instances (LVT / RVT / SLVT)
     - 101,982 (29,197 / 66,220 / 6,565)
     - 94,474 (26,358 / 65,085 / 3,031)
   * - SLVT share
     - 6.4%
     - 3.2%
   * - WNS / TNS (ns)
     - -0.011 / -0.012
     - +0.000 / 0.000
   * - placed utilization
     - 48.3%
     - 48%

Both paths families have no margin left for the clock tree and routing. Hold was read with
ideal clocks and means nothing yet. The L1 input paths are the first to fix if they fail after
the tree: the rotation and page numbers could move one stage later at the cost of a wider
request register. Not run on this placement: clock tree, routing and everything after.
