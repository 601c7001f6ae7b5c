Timing models of release 1.0.1
==============================

Release 1.0's Liberty models were optimistic against the block's own sign-off timing at every
corner (*Hand-off views of the release build*): one table a clock-to-output arc, filled with
the late path, no derates, no clock uncertainty, the functional mode only. Release 1.0.1
replaces them with a late and an early model for each mode and corner, measured port by port
from the block's own timing, and with a comparison that fails on any optimistic figure. The
block is unchanged: the same stage inputs build the same database.

What was run
------------

In the release 1.0.1 build (``runs/build_1_0_1.rst``), inside ``make -j 3 signoff``, on its
final database, with the scripts of commit f8ffd8d (the same as release 1.0.1's):

- ``make -j 3 views FLOW_THREADS=2``: 12 model sessions of 614 to 848 s each (1.9 to 2.4 GB),
  three at a time beside the sign-off command, and four constraint sessions of 58 to 78 s.
- ``make check-views``: every view read back (``check_views: PASS every view reads back``),
  each of the 24 libraries with OpenSTA and Yosys; ``make check-views-bad`` rejected the moved
  L1 pin.
- ``make compare-views``: ``compare_views: PASS 25920 figures in 12 mode and corner pairs, none
  optimistic, pessimism within the bounds``.
- ``make -j 3 compare-views-bad``: release 1.0's writer (``tests/cases/views_release_1_0.tcl``)
  wrote its three libraries again (70 to 73 s each), and the comparison failed them:
  ``compare_views: FAIL 6067 figures differ beyond the rules``, then ``compare_views rejected
  release 1.0's models``.

The methods below were developed on the clock tree database with placement parasitics and then
on the database of an earlier clean rebuild of release 1.0 (the same netlist and DEF); the
figures in this record are the release 1.0.1 build's.

How the models are measured
---------------------------

``flow/lib/views.tcl`` with ``flow/lib/timing_model.tcl``, one OpenROAD session for each mode
and corner, on the final database with its SPEF and the mode's constraints without their input
drivers:

- The constraints are read as before the clock tree, so every port delay counts from its
  clock's ideal edge. Read with the tree built, each port delay counts from a reference
  register's clock pin (``at_mean_arrival``), and the required times at the inputs then take
  credit for the clock path that the reference register shares with the capturing one. That
  credit pays back the reference register's latency in the block's own arrival; a chip's
  launch has neither. The sign-off's command file also refuses to replace an input delay that
  has a reference pin, since OpenSTA crashes some time after one is deleted.
- Clock uncertainty is set to zero (the chip applies its own); the block's derates stay (0.95
  and 1.05 on cells and nets, 0.90 and 1.10 on the SRAM).
- Grids: data inputs at 5, 20, 60 and 180 ps, clock pins at 10, 50, 100 and 200 ps, outputs at
  1, 4, 16 and 64 fF. Input checks are measured with every data input at each data point;
  clock-to-output with every data input at 180 ps on the late side and 5 ps on the early side,
  because OpenSTA gives a pin the worst transition of the paths that reach it, so a gate on a
  register's path to an output slows with the transition at any input whose path passes it
  (``ptw_ack_valid`` in shift, whose output gate also passes ``rst_n``).
- Port-to-port arcs: a walk of the timing graph finds the inputs that reach an output through
  logic alone (``flow/lib/port_pairs.tcl``); each such input is then launched by a virtual clock
  of its own, one transition at a time, and that clock's arrival at the output is the delay.
- Every arc carries 2 ps against the tables' interpolation (below).

Three behaviours of OpenSTA had to be worked round, each found on this database:

- **Generated clock latency.** Timed incrementally after a transition change at ``clk``,
  ``clk_axi``'s latency kept the first transition's value. Each new clock transition is
  therefore timed from scratch (``sta::delays_invalid``, ``sta::arrivals_invalid``).
- **Loads on extracted nets.** After ``set_load`` on an output whose net has SPEF parasitics,
  the delay kept the previous load's value, and after a second change the net's wire was gone
  (``ptw_ack_valid`` in shift: 489.2 ps at 1 and at 4 fF, less at 16 fF with 0 fF of wire). The
  parasitics are read again after each load change; with that, 489.2, 493.7 and 513.3 ps.
- **Clock gates held open.** OpenSTA passes no rising edge through a clock gate whose ENA or SE
  pin is held at 1, so in shift, where ``scan_en`` holds every gate open, every register behind
  a gate was untimed, among them the first and last cells of all 16 chains: the first shift
  models had no arcs at 78 inputs and 55 outputs, every ``scan_in`` and ``scan_out`` among them.
  The sessions now hold ``scan_en`` at 1 at the scan cells' SE pins (12,006 pins) and leave the
  clock gates' test enables free.

How the comparison works
------------------------

``make compare-views`` (``scripts/compare_views.py`` and ``.tcl``) times, for each mode and
corner:

- the block: the final database with the mode's constraints as the sign-off reads them (loads,
  derates, clock uncertainty), read as before the tree for the reason above, and with each
  input's transition set to the one that the specification's BUFx2 gives at that port in the
  sign-off's timing (measured in one session a corner). The driver's own delay is left out on
  both sides: it belongs to the chip's paths, and the routed ``clk`` net and a lumped pin
  capacitance give it differently (at SS in func, 44.0 ps late and 36.8 to 38.0 ps early on the routed net, 35.0 ps into the model pin's lumped 13.15 fF without derates, in sessions run by hand on the database of release 1.0's clean rebuild).
- a chip wrapper with the late model read by ``read_liberty -max`` and the early one by
  ``-min``, the same port transitions and loads, the chip's stated margins (clock uncertainty
  40 ps at setup and 10 ps at hold, derates 0.95 and 1.05) and the shipped ``stlb_chip.sdc``
  (case analysis, no derate on the instance, the AXI multicycles).

For every port it compares the latest and earliest allowed arrival at each input, the latest
and earliest clock-to-output at each output, and the longest and shortest delay of each
port-to-port pair, for each transition. A figure of the block without the same figure in the
model fails, any optimistic difference fails, and pessimism over 5% of the port's budget (25 ps
on the L1 ports, 31 on the walker and the port-to-port pairs, 69 on the AXI ports, 1,000 on
the TAP ports, 25 or 200 on the control and scan ports) fails unless a written reason allows
it; none is needed. Where the block's port-to-port paths are non-unate, the model's single
table per output transition also joins the input transition that the block lacks; that figure
is held against the block's figure for the other input transition.

Before and after
----------------

Functional mode, model minus block in ps with the chip's stated margins on the model side.
Release 1.0's models are read as both the late and the early library. A negative largest
optimism means every figure of the row is pessimistic; the bound is 5% of the port's budget.

====== ============================= ===================================== ====================== ==========================
corner quantity                      release 1.0: largest optimism          1.0.1: largest         1.0.1: largest pessimism
                                                                            optimism               (of the bound)
====== ============================= ===================================== ====================== ==========================
SS     input setup (latest arrival)  +37.77 l1_req_vpn[33]                 -0.94 l1_req_vpn[28]   2.84 of 68.8 axi_awaddr[3]
SS     input hold (earliest arrival) +45.24 ptw_fill_ppn[15]               -1.75 tap_tdi          3.22 of 68.8 axi_wdata[16]
SS     clock-to-output, late         +54.32 l1_req_ready                   -1.79 tap_tdo          1.96 of 31.2 ptw_fill_ready
SS     clock-to-output, early        +276.40 l1_rsp_valid                  -2.08 tap_tdo          2.16 of 25.0 scan_out[5]
SS     port to port, longest         +10.57 axi_wready                     -1.95 axi_wready       2.21 of 31.2 axi_bvalid
SS     port to port, shortest        +55.63 axi_wready                     -1.89 axi_rvalid       2.07 of 31.2 axi_rvalid
TT     input setup (latest arrival)  +29.59 l1_req_vpn[33]                 -1.39 l1_req_vpn[35]   2.59 of 68.8 axi_araddr[10]
TT     input hold (earliest arrival) +30.57 ptw_fill_ppn[15]               -1.72 scan_in[3]       2.59 of 25.0 l1_req_vpn[17]
TT     clock-to-output, late         +36.07 l1_req_ready                   -1.75 axi_rdata[29]    1.92 of 31.2 ptw_miss_vpn[13]
TT     clock-to-output, early        +211.13 l1_rsp_valid                  -2.16 ptw_miss_valid   2.27 of 68.8 axi_bvalid
TT     port to port, longest         +7.55 axi_wready                      -1.96 axi_arready      2.14 of 31.2 axi_wready
TT     port to port, shortest        +37.96 axi_wready                     -1.91 axi_bvalid       2.09 of 31.2 axi_wready
FF     input setup (latest arrival)  +24.69 l1_rsp_ready                   -1.59 l1_req_vpn[10]   2.29 of 68.8 axi_araddr[2]
FF     input hold (earliest arrival) +22.59 ptw_fill_ppn[15]               -1.86 tap_tdi          2.38 of 25.0 l1_req_vpn[2]
FF     clock-to-output, late         +26.24 l1_req_ready                   -1.81 tap_tdo          1.99 of 25.0 l1_rsp_attr[5]
FF     clock-to-output, early        +173.09 l1_rsp_valid                  -2.04 ptw_miss_valid   2.23 of 1000.0 tap_tdo
FF     port to port, longest         +5.87 axi_wready                      -2.00 axi_awready      2.07 of 31.2 axi_rvalid
FF     port to port, shortest        +29.26 axi_wready                     -1.95 axi_rvalid       2.04 of 31.2 axi_arready
====== ============================= ===================================== ====================== ==========================

The TT and FF rows of release 1.0 read the same way (early clock-to-output +211.1 and +173.1 ps
on ``l1_rsp_valid``, setup up to +29.6 and +24.7 ps). Its ``tap_trst_n`` setup was also
pessimistic by 19,940 ps, over any bound.

Every mode and corner of release 1.0.1:

======= ====== ======= ================= =================
mode    corner figures largest optimism  largest pessimism
======= ====== ======= ================= =================
func    SS     2152    -0.94 ps          3.22 ps
func    TT     2152    -1.39 ps          2.59 ps
func    FF     2152    -1.59 ps          2.38 ps
shift   SS     2226    -0.94 ps          2.96 ps
shift   TT     2226    -1.39 ps          2.59 ps
shift   FF     2226    -1.59 ps          2.38 ps
capture SS     2150    -0.94 ps          3.22 ps
capture TT     2150    -1.39 ps          2.59 ps
capture FF     2150    -1.59 ps          2.38 ps
mbist   SS     2112    -0.94 ps          3.22 ps
mbist   TT     2112    -1.39 ps          2.59 ps
mbist   FF     2112    -1.59 ps          2.38 ps
======= ====== ======= ================= =================

A mode's figures differ because it times different paths (in shift, the scan and the
port-to-port arcs from ``rst_n``; in mbist, five chains' scan ports are left out, below).

Interpolation margin
--------------------

With a 1 ps margin, the comparison on this database found two figures optimistic by 0.06 ps
(setup at ``l1_req_vpn[28]``, fall, in func and shift at SS, where the BUFx2 gives a transition
between the grid's 60 and 180 ps points), so the tables' interpolation error reaches 1.06 ps.
The margin is 2 ps.

Stamps
------

Every flow stage's stamp (the hashes of its inputs) of commit f8ffd8d equals that of release
1.0, 18 of 18, written in a clean folder and compared file by file; the commits after f8ffd8d
add only documents and run records. ``make signoff`` on release 1.0.1 therefore rebuilds no
stage, and the release 1.0.1 build made the same netlist and DEF as a rebuild of release 1.0.
Neither ``signoff/stlb.toml`` nor any file that the sign-off reads changed, so ``make release``
was not run again; its verdict on release 1.0 stands.

What is not covered
-------------------

- The comparison holds the models against the block at one condition per port (the BUFx2's
  transition, 4 fF); between grid points only the 2 ps margin covers the interpolation.
- The block side reads the stored paths at each port, as the writer does, so a fault common to
  both queries would pass. The chip side is independent: OpenSTA reads the Liberty files.
- In mbist, ``scan_in[7]`` to ``[11]`` and ``scan_out[6]`` to ``[10]`` have no arcs: a clock
  gate whose enable the BIST state holds at 1 passes no clock edge in OpenSTA, and the block
  side has no figures there either. Scan does not run in that mode.
- The shift models hold ``scan_en`` at the scan cells and leave the clock gates' test enables
  free; the sign-off command times shift with the port held, by its own means.
- The chip's stated margins (clock uncertainty of at least the block's, no derate on the
  instance) are what the comparison applies; a chip that applies less is not covered.
