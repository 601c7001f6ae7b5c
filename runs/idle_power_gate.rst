Idle power: gate-level activity of the final netlist
====================================================

The specification's idle-power target compares standard-cell power with no request pending
against full-load power, from testbench activity at TT. Up to the fourth whole sign-off run,
``make check-idle-power`` simulated the synthesized netlist in Verilator and traced only
registers and ports, so 12% of the pins were annotated from the trace and OpenSTA propagated
activity to the rest. The sign-off power check asks for 95%. That check now traces every cell
pin of the final netlist in both bench windows.

Cause
-----

Verilator still stops when it builds the traced bench with the routed netlist of the previous
outline (``6_final.v``, 92,753 cells), with ``--trace --trace-underscore``::

    %Error: Verilator internal fault, sorry. Suggest trying --debug --gdbbt

Without tracing, its C++ of the routed netlist was still compiling after 13 minutes at two
jobs, and the build was stopped. Icarus 13 compiles the netlist in 20 s but not the bench::

    model/stlb_model.sv:86: sorry: Unpacked structs not supported.

Fix
---

The workload test runs on the RTL in Verilator, in a top of the check's own that records every
change at the DUT inputs and every output at each rising core edge. The bench C++ is compiled
without optimization, which brings the build from 8.7 to 1.5 minutes at two jobs. Icarus then
drives the final netlist with the recorded inputs, each data input 1 ps after a clock edge that
it shares, and compares the outputs with the RTL's at every core edge from 100 ns on. A known
bit that differs stops the check with an error, and so does an unknown valid or ready inside
the windows. The scan outputs are left out, because the RTL ties them. In this run all 18,686
compared cycles were equal.

Icarus dumps every cell pin (``$dumpvars`` to depth 2) over the first 3,000 ns of the bench's
15,000 ns load window and over the whole 2,000 ns idle window. The trace is split into one VCD
for each window, and ``read_vcd`` in OpenROAD reads it on the same netlist with its extracted
SPEF. Two model changes keep X out of the activity:

- Cells are written from the TT Liberty functions with one assignment for each output and one
  register for each flop or latch. The Yosys models add internal nets to the trace, and they
  simulate about 20% slower.
- The SRAM model holds its output while the macro is not enabled, and its words start from
  fixed random values. The kit's model drives X on every idle cycle. With that model, 3.3% of
  the value changes in the load window were to or from X and the simulation took a third longer.

The check fails when idle power is above 15% of full load, when fewer than 95% of the pins are
annotated in either window (the share that the sign-off power check asks for), or when more
than 1% of the value changes in a window are to or from X. Unknown values remain where flops
without reset have not been written yet. They gave 0.62% of the load window's changes and none
in the idle window.

Figures
-------

The figures come from the final netlist and SPEF of the previous outline, with
``make check-idle-power CHECK_THREADS=1``::

    idle_power: load window 3000 ns from 5682.5 ns, 15.300 mW of standard-cell power, 100.00% of pins annotated, 18169510 value changes of which 112699 unknown
    idle_power: idle window 2000 ns from 21457.5 ns, 1.710 mW of standard-cell power, 100.00% of pins annotated, 739237 value changes of which 0 unknown
    idle_power: PASS idle standard-cell power 1.710 mW is 11.2% of full load 15.300 mW at TT (limit 15%), at least 100.0% of pins annotated (limit 95%), parasitics extracted, on /var/cache/stlb-old/6_final.v, 15.1 min

======================================== ===================== =====================
                                         before                after
======================================== ===================== =====================
simulated netlist                        synthesized           final
simulator                                Verilator             Verilator on the RTL,
                                                               Icarus on the netlist
pins annotated from the trace            12%                   100% (330,153)
load window traced                       15,000 ns             3,000 ns
idle window traced                       2,000 ns              2,000 ns
full-load standard-cell power            21.0 mW               15.3 mW
idle standard-cell power                 1.73 mW               1.71 mW
idle share of full load                  8.2%                  11.2%
run time                                 about 4 min           15.1 min
======================================== ===================== =====================

The "before" column is the fourth whole sign-off run on its own database, whose run time
reused a Verilator build. The run time after is one thread: 2.0 minutes for the cell models
and the RTL run, 9.2 for the netlist simulation (most of it reaching the idle window at
21.5 us) and 3.9 for the two power sessions. The peak memory was 1.4 GB.

Idle power barely moved, since it is mostly clock tree and flop clock pins (0.99 and 0.65 mW).
Full load fell by 5.7 mW. The propagated activity had overstated the combinational switching,
which is now 4.7 mW against 10.2 mW before.

Open
----

- The figures will be taken again on the release database, and the README and the
  integration notes still quote the method and figures of the fourth whole run.
- The load window is the first fifth of the bench's. A longer window costs about half a minute
  of simulation and 35 MB of trace for each 1,000 ns.
- ``make check-idle-power-bad`` fails on two bad inputs: the clock gate held open in the idle
  window (76.6% of full load), and traces of the same netlist without cell pins (37.0% of pins
  annotated). The limit on unknown changes and the comparison with the RTL have no bad input.
- The RTL run starts from Verilator's random values with a fixed seed, and the netlist starts
  from X, so data that no reset reaches differs between the two runs and is not compared.
