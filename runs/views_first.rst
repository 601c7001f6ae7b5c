Hand-off views: first read-back and model comparison
=====================================================

The views were written by ``flow/lib/views.tcl`` on the final database of the fourth whole
sign-off run (commit 1f11da0, ``runs/signoff_fourth.rst``). That database has the previous
outline, 268.704 x 179.82 um, and not the specification's locked one, so every figure below
will be taken again from the release database. The sessions were started directly, one at a
time with two threads, because ``make views`` would have rebuilt the flow stages in a build
folder that holds only the final database. The block side of the comparison
(``scripts/compare_views.tcl``, one session a corner) was started the same way. ``make
check-views``, ``make check-views-bad`` and ``make compare-views COMPARE_FLAGS=--reuse-block``
then ran on those views and figures.

Sessions
--------

One openroad session for each corner reads that corner's cell libraries, the SRAM's typical
view, the database and ``6_final.spef``. It writes ``stlb_CORNER.lib`` and, at SS, the
abstract. One session for each mode then reads ``flow/stlb/sdc/MODE.sdc`` at SS with a built
tree and propagated clocks, as the sign-off does, and writes ``stlb_MODE.sdc``. ASAP7 has one
set of extraction rules, so ``stlb_ss.spef`` and ``stlb_ff.spef`` are the same extraction.

=========================== ======= ======= ==============================================
session                     time    peak    writes
=========================== ======= ======= ==============================================
SS                          185 s   2.5 GB  ``stlb_ss.lib``, ``stlb.lef``
TT, FF                      163 s,  2.0 GB  ``stlb_tt.lib``, ``stlb_ff.lib``
                            156 s
func, shift, capture, mbist 109 to  2.0 GB  ``stlb_MODE.sdc``
                            139 s
=========================== ======= ======= ==============================================

What the first views lacked
---------------------------

The views that the previous ``views.tcl`` writes (run again on the same database) failed the
new read-back in four places.

- **AXI ports without arcs.** ``write_timing_model`` relates arcs only to clocks defined at
  ports. ``clk_axi`` is generated at the AXI clock gate, so 66 AXI inputs had no setup or hold
  and 36 AXI outputs no clock-to-output (five of them had only the combinational arc from
  ``axi_aresetn``). The session now measures these ports itself and adds arcs against
  ``clk``: setup counted back from the capturing ``clk_axi`` edge two ``clk`` cycles after
  launch, hold from the launching edge, and clock-to-output tables at the writer's seven
  loads. The chip must time them as two-cycle paths (``set_multicycle_path -setup 2`` and
  ``-hold -end 1`` from its AXI clock to ``clk``). ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``
  have no load, and ``axi_bresp[0]`` and ``axi_rresp[0]`` are tied low, so they have no arcs.
- **Supplies as signal pins.** The writer gave ``VDD`` and ``VSS`` as inputs, and Yosys read
  them as ports. They are now ``pg_pin`` groups with a ``voltage_map`` at the corner's voltage.
- **Obstructions.** ``write_abstract_lef -bloat_occupied_layers`` covered the implant layers,
  M8 and M9 as well, up to the top row only (179.267 um). The obstruction is now the whole
  outline on M1 to M7.
- **Power pins.** pdngen makes pins of the M9 straps only. The 42 M8 straps (21 of each net)
  are added as pins before the abstract is written.

The single ``stlb.sdc`` (functional mode) became one file per mode.

Read-back
---------

``make check-views`` reads the netlist and SPEF in OpenSTA, each mode's constraints on the
netlist in OpenSTA, the abstract in OpenROAD and KLayout, the GDS in KLayout, and each Liberty
model in OpenSTA and Yosys (``read_liberty -lib``). Some of its lines on these views::

    check_views: PASS stlb_ss.spef annotates every loaded net: 0 drivers unannotated (none), 0 partially annotated; no load: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    check_views: PASS stlb_func.sdc reads on stlb.v with every name found (3 clocks; 0 messages, first: [])
    check_views: PASS stlb.lef pins on their sides, l1_ west, ptw_ east, the rest south (wrong: none)
    check_views: PASS stlb.lef obstructs the whole outline on M1 to M7 (found: M1 M2 M3 M4 M5 M6 M7)
    check_views: PASS stlb.lef VDD pins on M8 and M9 (found: M8 M9)
    check_views: PASS stlb.gds extends over (0.000, 0.000) to (268.704, 179.820), the LEF SIZE is 268.704 x 179.820 um
    check_views: PASS stlb.gds labels every LEF pin inside its LEF shape, 539 pins (not found: none)
    check_views: PASS stlb_ss.lib has setup and hold against a clock pin at every input but scan_en, scan_mode and those without a load (none: none)
    check_views: PASS Yosys reads stlb_ff.lib with the netlist's 539 ports (missing: none; wrong direction: none; extra: none)
    check_views: PASS every view reads back

All 50 checks passed in 116 s. The first run found the four unused address inputs unannotated
in the SPEF. They have no load and no wire, as the sign-off's parasitics check allows, so the
check now counts only drivers with a load.

``make check-views-bad`` moves ``l1_req_valid`` in the abstract from the west edge to the south
edge (``tests/cases/views_l1_pin_south.tcl``). Both readers reject it::

    check_views: FAIL stlb.lef pins on their sides, l1_ west, ptw_ east, the rest south (wrong: l1_req_valid on south)
    check_views: FAIL stlb.gds labels every LEF pin inside its LEF shape, 539 pins (not found: l1_req_valid)

Model against block
-------------------

``scripts/compare_views.py`` times every port twice in functional mode at each corner: in
the flat netlist with the SPEF and the constraints that the models are written from (no
driving cells), and in the model alone, in a wrapper with ideal clocks at its pins and the
AXI ports as two-cycle paths. For an input it takes the latest and earliest allowed arrival
at the pin, and for an output the late and early clock-to-output, all in ps from the
launching edge. The table gives the largest difference of each sign, model minus block. An
optimistic difference would let a chip path pass that the block fails.

====== ============================= ===== ======================================== ===========================================
corner quantity                      ports largest optimistic (block / model)       largest pessimistic (block / model)
====== ============================= ===== ======================================== ===========================================
SS     input setup (latest arrival)  340   +80.8 ``l1_req_valid`` (893.0 / 973.8)   -19880.7 ``tap_trst_n`` (39932.2 / 20051.5)
SS     input hold (earliest arrival) 340   -37.2 ``l1_req_vpn[35]`` (91.9 / 54.7)   none
SS     clock-to-output, late         189   -32.7 ``l1_req_ready`` (813.6 / 780.9)   none
SS     clock-to-output, early        189   +256.4 ``l1_rsp_valid`` (418.0 / 674.4)  none
TT     input setup (latest arrival)  340   +71.4 ``l1_rsp_ready`` (1020.2 / 1091.6) -19903.7 ``tap_trst_n`` (39943.3 / 20039.6)
TT     input hold (earliest arrival) 340   -30.5 ``l1_req_vpn[35]`` (85.4 / 54.9)   none
TT     clock-to-output, late         189   -24.4 ``l1_req_ready`` (596.8 / 572.4)   none
TT     clock-to-output, early        189   +191.9 ``l1_rsp_valid`` (309.6 / 501.5)  none
FF     input setup (latest arrival)  340   +66.2 ``l1_req_valid`` (1018.2 / 1084.4) -19916.3 ``tap_trst_n`` (39950.0 / 20033.7)
FF     input hold (earliest arrival) 340   -27.0 ``scan_in[10]`` (89.1 / 62.1)      none
FF     clock-to-output, late         189   -19.6 ``l1_req_ready`` (471.6 / 452.0)   none
FF     clock-to-output, early        189   +156.2 ``l1_rsp_valid`` (245.6 / 401.8)  none
====== ============================= ===== ======================================== ===========================================

All figures are in ps. Every port with a figure in the block has one in the model. The four
unused address inputs, the two tied outputs and ``scan_en`` and ``scan_mode``, which the
functional mode holds, have none on either side.

A second block run at SS without derates and clock uncertainty
(``COMPARE_NO_MARGINS``) matches the model to 0.0 ps at every input and to within 6.5 ps at
every late clock-to-output::

    SS | input setup (latest arrival) | 340 | - | -19927.9 (tap_trst_n: 39979.4 / 20051.5) | 0
    SS | input hold (earliest arrival) | 340 | - | - | 0
    SS | clock-to-output, late | 189 | -1.0 (axi_rdata[31]: 373.4 / 372.4) | +6.5 (l1_rsp_id[5]: 450.6 / 457.1) | 0
    SS | clock-to-output, early | 189 | +234.4 (l1_rsp_valid: 440.0 / 674.4) | - | 0

What the model leaves out:

- **Derates and clock uncertainty.** The writer uses neither, so the inputs' allowed arrivals
  are 66 to 81 ps later and 27 to 37 ps earlier than inside the block, and the late
  clock-to-output is 20 to 33 ps short. The chip's own uncertainty and derates on the model's
  delay arcs recover part of it, but not the 5% on the block's internal clock and data paths
  behind a setup or hold value. The AXI arcs are measured the same way, to stay consistent.
- **Early clock-to-output.** The Liberty has one table per arc, and the writer fills it with
  the late path. The earliest output (``l1_rsp_valid``, from a register with a short path) is
  256 ps earlier at SS than the model says, so a chip hold check on the block's outputs is
  optimistic by that much. The FF model does not help, because it holds the late path at FF.
- **The SRAM's typical-only view.** Every corner's model carries the SRAM's typical arcs
  without the 10% derate that the block's constraints put on them, so paths through the SRAMs
  are estimates at SS and FF.
- **Other modes.** The model is the functional mode. ``scan_en`` and ``scan_mode`` are held
  there and have no arcs. Shift, capture and MBIST timing are not in the model, and the scan
  ports carry their functional figures only.
- **The TAP reset.** ``tap_trst_n`` is bounded by one TCK period to the falling-edge TAP
  flops inside the block. The writer ignores that bound and times recovery to the falling
  edge, so the model is 19.9 ns pessimistic there.

Not run or not checked
----------------------

``make views`` itself did not run, and the test note was not copied, since the database folder
holds none. The constraints were written at SS only. Their one figure that depends on the
corner, the AXI reset bound of ``set_max_delay`` (3,659 ps in func, with the SS mean arrival of
``clk_axi``), is SS's. The read-back checks pin sides and layers, not pin spacing against the
chip's tracks.
