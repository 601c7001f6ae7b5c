Arlberg-STLB integration notes
==============================

``stlb`` is delivered as one flat hardened block, and the chip places one copy in each core,
under the core's bump array. The block has its own power grid up to M9 and routes its signals
on M1 to M7. Ports and registers are specified in *Arlberg-STLB interface*, the structure and
budgets in *Arlberg-STLB plan*, and scan and memory test in *Arlberg-STLB test note*.

The figures for power, IR drop and timing come from the release run, the sixth whole build's
sign-off (``runs/build_sixth.rst``), on the outline below. Release 1.1's ECO database keeps that
outline, those pins and that grid; its sign-off (``runs/eco1_kind5.rst``) gives 59.5 mW at the
workload, 1.53% of drop on the worse net, and setup and hold met in every mode and corner.

Walker: invalidation kind 5
---------------------------

From release 1.1 the walker can send kind 5, which removes every valid entry of
``ptw_inv_vmid`` that is not global, for any ASID. A guest's address-space switch that keeps its
kernel mappings global should use it in place of kind 3, which also drops the global entries and
makes the guest walk them again. Kind 5 takes as long as kinds 2 and 3 (a scan of 512 array
slots), is ordered against fills and marks waiting misses stale exactly as they are, and its ack
means the same. ``ptw_inv_vpn`` and ``ptw_inv_asid`` are ignored.

Release 1.0.x treats kinds 5 to 7 as 4 and removes every entry, which is safe but costly. The
walker's driver can tell the releases apart by the TAP IDCODE: version 0x2 (0x2571_B001) from
release 1.1, 0x1 before. Kinds 6 and 7 still act as 4.

Views
-----

``make views`` writes the hand-off views of the final database into ``build/views``. The views
of release 1.1, the ECO's final database, are written at commit 0ce0a9e into
``build/eco1/views``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``stlb.gds``
     - layout, streamed from the final database with the kit's layer map
   * - ``stlb.lef``
     - abstract: outline, signal pins, VDD and VSS pins on the M8 and M9 straps, obstruction of the whole outline on M1 to M7
   * - ``stlb_MODE_CORNER_max.lib``, ``stlb_MODE_CORNER_min.lib``
     - timing models for each mode (``func``, ``shift``, ``capture``, ``mbist``) and corner (``ss``, ``tt``, ``ff``): the late library for late analysis, the early one for early analysis (section "Timing models")
   * - ``stlb_chip.sdc``
     - the constraints that a chip applies to an instance of the block timed with the models
   * - ``stlb.v``
     - final netlist with the scan chains
   * - ``stlb_func.sdc``, ``stlb_shift.sdc``, ``stlb_capture.sdc``, ``stlb_mbist.sdc``
     - constraints of each mode, as the sign-off reads them
   * - ``stlb_ss.spef``, ``stlb_ff.spef``
     - parasitics of the final database
   * - ``stlb_test_note.rst``, ``scan_chains.txt``
     - chain summary and TAP codes, and the full chain order

Timing models
-------------

Each model is written from the block's own timing of the final database: the flat netlist
with its extracted parasitics and the mode's sign-off constraints, at one corner, in an
OpenROAD session of its own. Every arc is measured port by port over a grid of transitions at
the data inputs (5, 20, 60 and 180 ps), transitions at the clock pins (10, 50, 100 and 200 ps)
and loads at the outputs (1, 4, 16 and 64 fF), and every table holds those points.

.. list-table::
   :header-rows: 1

   * - arcs
     - pins
     - from
   * - ``setup_rising`` and ``hold_rising``; ``recovery_rising`` and ``removal_rising`` where the worst path ends at an asynchronous pin (``rst_n``, ``tap_trst_n``)
     - every input that the mode times, against ``clk`` or ``tap_tck``, by the input's and the clock pin's transition
     - setup from the latest paths, hold from the earliest; the same in both libraries
   * - ``rising_edge`` (``falling_edge`` for ``tap_tdo``), with the output transition
     - every output launched at a register, by the clock pin's transition and the load
     - the latest paths in the late library, the earliest in the early one
   * - ``combinational``
     - ``axi_aresetn`` to the AXI readies and valids; in shift also ``rst_n`` to the ports that the core reset closes
     - the longest paths in the late library, the shortest in the early one
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - ``clk``, ``tap_tck``
     - the insertion delay, as OpenROAD's model writer gives it

Each arc counts from the ideal edge of its clock at the block's clock pin, so the chip's own
clock arrival at the pin comes on top. A setup value counts back from the edge that the chip's
setup check takes: one period of the launching clock after launch, which is the next ``clk``
edge, two ``clk`` cycles for the AXI ports (with the chip's multicycle below), and the next
rising ``tap_tck`` edge for the TAP ports. A hold value counts forward from the launching edge.
The clock periods are those of the mode: 1.25 ns, and 10 ns in shift; 40 ns for ``tap_tck``.

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - margin
     - applied by
   * - the block's on-chip variation, 0.95 early and 1.05 late on cells and nets, on every path behind a port, the block's clock tree included
     - the model
   * - the SRAM's 10% (0.90 and 1.10), since its view is typical only
     - the model
   * - the tables' interpolation between measured points
     - the model: 2 ps on every arc, setup and hold later, late arcs longer and early arcs shorter
   * - clock uncertainty, 40 ps at setup and 10 ps at hold in the block
     - the chip: its own uncertainty on ``clk`` and ``tck`` reaches the model's checks. A chip whose uncertainty is smaller sets the block's values on the instance's clock pins
   * - the chip's derates
     - the chip, on its own cells and nets only: ``stlb_chip.sdc`` sets a derate of 1.0 on the instance, since the model already carries the block's
   * - the port drivers and loads, and the clock's arrival at ``clk`` and ``tap_tck``
     - the chip, on its own nets with the model's pin capacitances
   * - pessimism removal on the clock path that the chip's launch shares with the block's capture
     - the chip, up to the block's clock pin; the model's arcs have none inside the block

Timed this way, a chip path is never more optimistic than the block's sign-off for the same
port. ``make compare-views`` shows it for every port, arc kind, mode and corner (section
"Comparison" below).

Chip constraints
~~~~~~~~~~~~~~~~

``stlb_chip.sdc`` is sourced after the chip's clocks, with ``stlb_instance`` set to the
instance's name and ``stlb_mode`` to the mode the chip times. It sets:

- the mode's test controls by case analysis on the instance's pins: ``scan_mode`` and
  ``scan_en`` low in func and mbist, ``scan_mode`` high in shift (``scan_en`` stays free, with
  its own arcs), and ``scan_mode`` high, ``scan_en`` low and ``rst_n`` high in capture. Each
  model holds only for its mode's values.
- a derate of 1.0 on the instance, early and late.
- outside shift, two-cycle paths at the AXI ports::

      set_multicycle_path -setup -end 2 -to [get_pins $stlb_instance/axi_* -filter "direction == input"]
      set_multicycle_path -hold -end 1 -to [get_pins $stlb_instance/axi_* -filter "direction == input"]
      set_multicycle_path -setup -start 2 -through [get_pins $stlb_instance/axi_* -filter "direction == output"]
      set_multicycle_path -hold -start 1 -through [get_pins $stlb_instance/axi_* -filter "direction == output"]

A Liberty arc relates only to a pin of the block, and ``clk_axi`` is made inside it, so the AXI
arcs are related to ``clk``. The chip may time those ports in two ``clk`` cycles because the
block launches its AXI outputs and captures its AXI inputs only on the ``clk`` edges on which
its ``clk_axi`` rises, and the AXI master's clock rises on those same edges (section "Clocks").
The setup multicycle gives the second cycle, and the hold multicycle puts the hold check back
on the launching edge, where the block's own constraints have it. The paths from
``axi_aresetn`` through the block's gate to the readies and valids pass the output pins and so
get two AXI cycles as well, which is what the section "Port budgets, drivers and loads" asks of
the master. In scan shift the AXI gate is held open, and the AXI ports are timed in one ``clk``
cycle of 10 ns.

Test modes
~~~~~~~~~~

The chip times scan shift at 100 MHz with the shift models, at-speed capture with the capture
models and memory BIST with the mbist models, each with ``stlb_mode`` set to match. The four
modes' port timing differs: shift runs ``clk`` at 10 ns and times ``scan_in`` and ``scan_out``
through the chains, capture holds ``rst_n`` high and times the core with the gates following
their own enables, and mbist times the ports with the BIST controller owning the array. So each
mode has models of its own, and none stands for another. The TAP ports (``tap_tms``,
``tap_tdi``, ``tap_tdo``, ``tap_trst_n``) have arcs against ``tap_tck`` in every mode.
``tap_trst_n`` is asynchronous, as IEEE 1149.1 has it, and its recovery and removal arcs give
the release that the block bounds to one ``tap_tck`` period at the TAP flops.

Hold at the block's outputs is timed at the chip with the early libraries, whose clock-to-output
arcs are the block's earliest paths.

Comparison
~~~~~~~~~~

In the release 1.0.1 build, ``make compare-views`` compared 25,920 figures in the four modes at
SS, TT and FF: every figure of the block had its counterpart in the models, none was
optimistic, and the largest pessimism was 3.2 ps, against bounds of 25 to 69 ps on the L1,
walker and AXI ports. Release 1.0's models failed the same comparison with 6,067 figures, up to
+276 ps on early clock-to-output. In mbist, ``scan_in[7]`` to ``[11]`` and ``scan_out[6]`` to
``[10]`` have no arcs, because OpenSTA passes no clock edge through a clock gate that the BIST
state holds open; scan does not run in that mode. The method and the tables are in the run
record *Timing models of release 1.0.1*.

Outline and pins
----------------

The die is 263.52 x 176.04 um (46,390 um2, aspect 1.497), with the core 1.08 um inside it on
every side (261.36 x 173.88 um). It is fixed by the specification's limits and derived in the
section "Area and outline" of the plan. The eight SRAMs stand in one row along the north edge,
way 0 at the west end and way 7 at the east end. In the release build the row spans
y = 90.72 to 174.72 um, with 20.0 um channels inside each pair, 10.53 um
gaps between pairs and 8.0 um from the row's ends to the core edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``l1_req_*``, ``l1_rsp_*``
     - 133
     - M4
   * - east
     - ``ptw_miss_*``, ``ptw_fill_*``, ``ptw_inv_*``, ``ptw_ack_*``
     - 257
     - M4
   * - south
     - ``axi_*`` (107 with ``axi_aresetn``), ``tap_*``, ``scan_*``, ``clk``, ``rst_n``, ``clk_axi_en``
     - 149
     - M5

``clk`` sits at the centre of the south edge (x = 131.76 um on this die). The other pins are
placed within their edge by the pin placer after global placement, so their positions are
those of the release LEF. The block obstructs M1 to M7 over the whole outline, and M8 and M9
hold its supply straps, so no chip signal can cross it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - what the chip must provide
   * - ``clk``
     - core clock, 800 MHz, and 100 MHz in scan shift
   * - ``clk_axi_en``
     - AXI phase, high in exactly one of every two ``clk`` cycles, driven from a ``clk`` register of the chip's AXI clock divider
   * - ``tap_tck``
     - test clock, 25 MHz at most, asynchronous to ``clk``

The block makes its AXI clock ``clk_axi`` by gating ``clk`` with ``clk_axi_en``, so ``clk_axi``
rises on each ``clk`` edge that follows a cycle with ``clk_axi_en`` high. The AXI master must be
clocked by the chip's divided clock whose rising edges fall on those same ``clk`` edges. The
AXI domain is a gated branch of the core tree, so the two domains are timed together and need no
synchronizer. The TAP reaches the core only through two-flop synchronizers.

``clk_axi_en`` counts as a control input of the core domain (500 ps outside the block). In scan
shift the AXI gate is held open by ``scan_en`` and the pin is free. In capture and mbist it
must alternate as in function.

The port registers hang on ungated branches near the clock root. In the release run every
port register was within 62.5 ps (5% of the period) of its clock's mean arrival, in every mode
and corner (check ``clocks``, 41 of 41 items). The mean arrival of ``clk`` in func is 356 ps at
SS, 261 ps at TT and 208 ps at FF, and that of ``clk_axi`` 268, 196 and 156 ps. The timing
models are written with the propagated clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - behaviour
   * - ``rst_n``
     - core reset, asserted asynchronously, released through a two-flop synchronizer on ``clk``
   * - ``axi_aresetn``
     - AXI reset, sampled on ``clk_axi`` and gating the AXI readies and valids at once
   * - ``tap_trst_n``
     - TAP reset, asynchronous

Each reset may be asserted alone, and each closes the ports of its own domain at once. The
effect of each is given in the section "Resets alone" of the interface note.

At power-on, all three are asserted with the clocks running and ``clk_axi_en`` alternating,
so that ``axi_aresetn`` is seen on at least one ``clk_axi`` edge. The testbench holds them low for
eight core cycles and releases them together. The order of release is free. After ``rst_n`` is
released, the block writes all 2,048 entries invalid in 256 array slots and keeps the L1,
walker and AXI ports closed until that flush has ended, about 260 core cycles (325 ns at
800 MHz) after the release. A request at the first edge at which a port is ready is accepted.

In scan test (``scan_mode`` high) ``rst_n`` bypasses its synchronizer and drives the core
reset directly. It must then be held low for at least two ``clk`` cycles, and held high through
every at-speed capture cycle.

Port budgets, drivers and loads
-------------------------------

Every input is constrained as driven by a ``BUFx2_ASAP7_75t_L`` and every output as loaded with
4 fF. Budgets are the time outside the block, counted from the mean clock arrival at the
block's registers, and hold in every mode. The minimum external delay is 0 ps on every port,
so port hold is met inside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``l1_*``
     - ``clk``
     - 500 ps, inputs and outputs
   * - ``ptw_*``
     - ``clk``
     - 625 ps, inputs and outputs
   * - ``axi_*``
     - ``clk_axi``
     - 1,375 ps, inputs and outputs
   * - ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - ``tck``
     - 20 ns (half a period) before the rising edge
   * - ``tap_tdo``
     - ``tck``
     - 20 ns, launched on the falling edge and sampled on the next falling edge
   * - ``rst_n``, ``clk_axi_en``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period (500 ps, and 4 ns in scan shift)

Two paths have a bound of their own:

- ``axi_aresetn`` to the AXI readies and valids passes through a gate with no register. It gets
  625 ps inside the block on top of the two AXI port budgets, 3,375 ps from the mean AXI clock
  arrival in all. That is longer than one AXI cycle, so the AXI master must not expect these
  outputs low at the first AXI edge after it asserts ``axi_aresetn``.
- ``tap_trst_n`` is bounded to one TCK period (40 ns) at the TAP flops.

In the release run every mode met setup and hold at SS, TT and FF. The worst slacks are given
below in ps, setup and then hold, the same in func, capture and mbist.

======== ================== ================== ==================
mode     SS                 TT                 FF
======== ================== ================== ==================
func     +0.6, +20.8        +177.4, +13.5      +266.2, +3.3
shift    +325.0, +20.0      +411.1, +13.5      +459.1, +3.3
======== ================== ================== ==================

The worst setup path at SS lies inside the block (``u_relocate.pair_q[1]`` to
``u_relocate.current_valid_q[0]``), and so does the worst hold path at FF (a scan shift link
into ``u_lookup.request_page_q[122]``). The worst port paths are output setup at SS, +164 ps on
``l1_req_ready``, and the reset recovery inside the block, +360 ps.

Power grid and bumps
--------------------

The block has one supply, VDD (0.7 V at TT, 0.63 V at SS), and ground VSS. The grid has M1 and
M2 rails, M5, M6 and M7 straps at low density to leave the signal tracks, and M8 and M9 under
the bumps. M8 carries 2.0 um straps with VDD and VSS alternating every 4.2 um. Under each bump
column lie two VSS straps and two VDD straps on M9, each 2.0 um wide and 1.0 um from the next,
with centres 4.5 and 1.5 um west of the column for VSS and 1.5 and 4.5 um east of it for VDD.
The same group of four repeats half-way between columns. The SRAMs take their supply on M4 from
M5 straps above them.

The bumps stand on a 50 um array with the first at (25, 25) um from the die origin, VDD and VSS
alternating along both axes. Over this die that is 5 columns and 4 rows, 10 bumps of each net.
The top row at y = 175 um lies on the core's top edge, so only the southern part of those pads
lands on the straps. A 16 um pad covers both straps of its own net, so the chip connects each
bump straight down to them. The M8 and M9 straps are pins in the LEF.

The IR-drop check feeds each strap under a pad at seven points 2.4 um apart, as the pad lands
on it. These sources are generated by ``scripts/bump_sources.py`` from the bump pitch and the
die in ``flow/stlb/setup.tcl``, and must be generated again whenever either changes.

IR-drop share
-------------

The specification allows 3% static drop per rail at 1.25 times the workload's power. Drop scales
with current, so that is 2.4% at the workload's power. The block is flat, and its check counts
from ideal supplies at the pad points down to the cells, so the whole 3% is the block's share.
The drop above the bumps (package, bumps and anything the chip adds) comes on top of it and is
the chip's own.

=================== =================== =================== ===================
rail                at the workload     at 1.25 x workload  limit at 1.25 x
=================== =================== =================== ===================
VDD                 1.50% (10.5 mV)     1.88%               3%
VSS                 1.53% (10.7 mV)     1.91%               3%
=================== =================== =================== ===================

The workload figures come from the release run (check ``ir``), and the 1.25 x column scales
them. The worst places were the macros of ways 1 (VDD) and 3 (VSS).

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - power
     - run
   * - workload at TT (sustained lookups and fills)
     - 59.5 mW
     - release run, check ``power``
   * - of which the eight macros
     - 42.6 mW
     - each at 3 mW when accessed in every cycle
   * - of which standard cells
     - 16.9 mW
     - the same run, 1.1 mW of it leakage
   * - current per rail at the workload
     - 85 mA
     - 59.5 mW at 0.7 V, about 8.5 mA per bump
   * - standard cells at full load (idle check)
     - 16.3 mW
     - ``make check-idle-power``, release run
   * - standard cells at idle (no request pending)
     - 1.80 mW
     - the same check, 11.0% of full load

The two full-load figures differ in method. The ``power`` check takes activity from the workload
run of the testbench on the RTL. The idle check replays the workload's inputs into the final
netlist in Icarus, traces every cell pin in the load and idle windows (100% of pins annotated),
and reads power on the final database with extracted parasitics. The idle figure counts
standard cells only, because the SRAM model has no power tables.

Test
----

Scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]`` under ``scan_mode`` and ``scan_en``,
and memory BIST is started and read through the TAP. The chip must give the tester access to
these pins and hold them as the mode table of the test note states. The chain order, the TAP
codes and the BIST sequence are in *Arlberg-STLB test note*.
