Hand-off views of the release build
===================================

``make views`` wrote the views from the final database of the sixth whole build (commit
01e9a07, ``runs/build_sixth.rst``) inside ``make -j 3 signoff``, one openroad session for each
corner and then one for each mode, with four threads. ``make check-views`` and
``make check-views-bad`` followed in the same run, and ``make compare-views`` ran afterwards on
the same views. The method and what the first views lacked are in *Hand-off views: first
read-back and model comparison*.

=========================== ============ ======= ==============================================
session                     time         peak    writes
=========================== ============ ======= ==============================================
SS                          86 s         2.3 GB  ``stlb_ss.lib``, ``stlb.lef``
TT, FF                      62 s, 61 s   1.9 GB  ``stlb_tt.lib``, ``stlb_ff.lib``
func, shift, capture, mbist 42 to 58 s   1.9 GB  ``stlb_MODE.sdc``
=========================== ============ ======= ==============================================

Read-back
---------

All 50 checks of ``make check-views`` passed, and the run's closing line
(``every view reads back``) with them. Some of its lines::

    check_views: PASS stlb.lef pins on their sides, l1_ west, ptw_ east, the rest south (wrong: none)
    check_views: PASS KLayout's outline of stlb.lef 263.520 x 176.040 um equals its SIZE
    check_views: PASS stlb.gds extends over (0.000, 0.000) to (263.520, 176.040), the LEF SIZE is 263.520 x 176.040 um
    check_views: PASS stlb.gds labels every LEF pin inside its LEF shape, 539 pins (not found: none)
    check_views: PASS stlb.lef VDD has an M9 pin under every bump column (columns without one: none)
    check_views: PASS stlb_ss.spef annotates every loaded net: 0 drivers unannotated (none), 0 partially annotated; no load: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    check_views: PASS every instance of stlb.v has a Liberty cell (96077 instances; unlinked: none)
    check_views: PASS Yosys reads stlb_ff.lib with the netlist's 539 ports (missing: none; wrong direction: none; extra: none)

``make check-views-bad`` moved ``l1_req_valid`` to the south edge of the abstract, and the
check rejected it::

    check_views: FAIL stlb.lef pins on their sides, l1_ west, ptw_ east, the rest south (wrong: l1_req_valid on south)

Model against block
-------------------

Model minus block in ps, functional mode, worst each way (port: block / model). A difference
of the optimistic sign lets a chip path pass that the block fails.

====== ============================= ===== ========================================= ============================================
corner quantity                      ports largest optimistic (block / model)        largest pessimistic (block / model)
====== ============================= ===== ========================================= ============================================
SS     input setup (latest arrival)  340   +87.3 ``l1_rsp_ready`` (870.7 / 958.0)    -19898.1 ``tap_trst_n`` (39901.4 / 20003.3)
SS     input hold (earliest arrival) 340   -39.7 ``ptw_fill_ppn[15]`` (15.9 / -23.8) none
SS     clock-to-output, late         189   -36.3 ``l1_req_ready`` (877.0 / 840.7)    none
SS     clock-to-output, early        189   +291.1 ``l1_rsp_valid`` (453.9 / 745.0)   none
TT     input setup (latest arrival)  340   +75.2 ``l1_rsp_ready`` (967.5 / 1042.7)   -19917.9 ``tap_trst_n`` (39925.0 / 20007.1)
TT     input hold (earliest arrival) 340   -32.5 ``ptw_fill_ppn[15]`` (20.8 / -11.7) none
TT     clock-to-output, late         189   -26.1 ``l1_req_ready`` (629.2 / 603.1)    none
TT     clock-to-output, early        189   +220.1 ``l1_rsp_valid`` (330.7 / 550.8)   none
FF     input setup (latest arrival)  340   +68.5 ``l1_rsp_ready`` (1016.2 / 1084.7)  -19923.7 ``tap_trst_n`` (39931.5 / 20007.8)
FF     input hold (earliest arrival) 340   -28.3 ``ptw_fill_ppn[15]`` (24.3 / -4.0)  none
FF     clock-to-output, late         189   -20.4 ``l1_req_ready`` (487.9 / 467.5)    none
FF     clock-to-output, early        189   +175.5 ``l1_rsp_valid`` (258.0 / 433.5)   none
====== ============================= ===== ========================================= ============================================

Every port with a figure in the block has one in the model. The differences have the same
causes as in the first comparison, and are a little larger on this database:

- The writer leaves out derates and clock uncertainty, so inputs may arrive 69 to 87 ps later
  and 28 to 40 ps earlier in the model than in the block, and the late clock-to-output is 20 to
  36 ps short.
- Each output arc has one clock-to-output table, filled with the late path. ``l1_rsp_valid``
  leaves the block 291 ps earlier at SS than the model says, so a chip hold check on the
  block's outputs is optimistic by that much and must be made with the netlist and SPEF.
- The SRAM's arcs are its typical view, without the block's 10% derate, at every corner.
- Only the functional mode is modelled. The test modes are timed with the netlist, the SPEF
  and the mode's SDC.

The second block run without derates and clock uncertainty (``COMPARE_NO_MARGINS``) was not
repeated on this database.
