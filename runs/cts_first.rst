First clock trees of the full block
===================================

The clock stage (``make cts``) moves the seven root gates into a row above the clk pin, takes
the SRAM clock pins off, builds the tree with BUFx4, BUFx8 and BUFx12 LVT buffers under an M5
wire estimate, hangs each SRAM on the clk_array leaf with a sink nearest to its pin, reads the
constraints again for the port budgets and repairs setup and hold with the SS and FF corners
loaded. Four runs decided how.

Test mode in the flow constraints
---------------------------------

The first run freed ``scan_mode`` as well as ``scan_en`` in the flow's constraints. After
repair_design the resizer found::

    [INFO RSZ-0094] Found 5572 endpoints with setup violations.
       0* |  ... | -602.257 | -11082.8 | -1757861.2 |   5572 | u_regs.staged_key\[1810\]$_SDFFE_PN1P_/D

and after 30 minutes it had not finished its first pass, so the run was stopped. The worst
path started at ``rst_n``: with ``scan_mode`` free, the reset synchronizer's bypass makes the
port drive the synchronous reset of every flop, 500 ps after the clock edge, through a chain
of eight placement buffers. That is a path of capture mode only, where the tester holds the
reset. With ``scan_mode`` held at 0 the same database had 127 violating endpoints and a worst
slack of -457 ps, all on the AXI readies that the RTL has since retimed. The flow now frees
only ``scan_en`` and the BIST state, and leaves paths from ``scan_en`` itself out, since it is
constant in every sign-off mode.

Latency balancing ahead of the root gates
-----------------------------------------

The tree builder reported::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 28 delay buffers

The buffers formed a chain of 18 BUFx12 ahead of the AXI gate, whose clock pin then sat at
634 ps at SS, and the register branches below the gates arrived up to 450 ps after the
ungated registers. Hold after the tree was -452 ps at 1,072 endpoints, and hold repair stopped
after two buffers with RSZ-0064. The option ``-delay_buffer_derate 0`` did not stop the chain.
The stage now removes every ``delaybuf_*`` instance after the tree. On the same database that
brought the AXI gate to 104 ps and the worst hold to -116 ps before any repair.

SRAM clock pins
---------------

The first attachment chose the leaf whose driver was nearest to the pin. Way 0's leaf drove
the pin over 89 um of wire, and the pin saw a slew of 307 ps at SS. The stage now picks the
leaf with a sink nearest to the pin and puts a BUFx8 of its own at the pin. The nearest sinks
lie 20 to 39 um from the pins.

Result
------

The fourth run used a copy of the CANDIDATES = 8 placement (run ``place_candidates8``). It
took 11 minutes::

    5_cts_tree: wns -3.520 ns, tns -3520.923 ns, hold -0.115 ns, ...
       0 |  0 |   0 | 0 | +0.0% | -134.023 | -24499.336 | g_way[5].u_way.u_sram.u_macro/addr_in[4]
    final |  1 | 154 | 0 | +0.5% |  -18.691 |    -68.745 | axi_rvalid
    5_cts: wns 0.000 ns, tns 0.000 ns, hold -0.018 ns, ..., cell area 12023.9 um2, instances 98253

The slack before repair is set by the BIST state flop, whose fanout placement had left
unbuffered because the functional constraints hold it constant.

.. list-table::
   :header-rows: 1

   * - figure
     - chains kept, CANDIDATES = 16
     - chains removed, same database
     - chains removed, CANDIDATES = 8
   * - AXI gate output latency (ps)
     - 634 (SS)
     - 104 to 205 (FF to SS)
     - not measured
   * - worst hold after the tree (ns)
     - -0.452
     - -0.116
     - -0.115
   * - hold buffers inserted
     - 2, then RSZ-0064
     - not run
     - 154
   * - WNS / hold after repair (ns)
     - -0.368 / -0.384
     - not run
     - 0.000 / -0.018

The skew is still wide. The SRAM clock pins arrive at 498 ps against 226 ps at the BIST flop
that feeds them, and setup skew on clk is 299 ps. Hold repair covers it here, but the port
registers' spread around the mean arrival has not been measured against the specification's
limit, and it is the next thing to fix in this stage. The first two columns are one database,
the third has other RTL, so only its tree figures compare with them.
