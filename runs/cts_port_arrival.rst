Port registers at the mean clock arrival
========================================

Port budgets count from the mean clock arrival over all registers of a clock, and sign-off
holds the registers on port paths to 5% of the period of that mean (62.5 ps for ``clk``). The
port registers hang on ungated branches close to the root, while most registers sit below a
root gate and two or three more buffer levels.

Diagnosis
---------

We measured each register's clock arrival at SS on the clock-tree database of run
``cts_first``, with placement parasitics, and took the port registers from the timing paths of
every data input and the fan-in of every output. Of 1,050 port registers of ``clk``, 365 lay
more than 62.5 ps ahead of the mean (372 ps), all of them in ``u_lookup``, ``u_inval``,
``u_response`` and ``u_missq``. The earliest was 100 ps ahead. The latest port register was
37 ps after the mean.

Fix
---

After the tree, the clock stage now measures the port registers of every clock and gives each
group of early ones on a leaf a BUFx4 of its own in front of their clock pins. It repeats this
four times, each pass one buffer level, for registers more than 30 ps ahead of their clock's
mean. The constraints are read after that, so the port delays count from the new mean.
``insert_buffer`` crashed while naming the buffer (a segmentation fault in
``dbBlock::makeNewInstName``), so the stage makes the buffer and its net in the database, as
it does for the SRAM clock pins.

The first run with this pass counted the AXI clock gate among the port registers, since
``clk_axi_en`` ends at its enable. Four buffers ahead of the gate delayed the whole AXI domain
by about 140 ps, and hold repair then added 10,517 buffers and still left -0.108 ns on the
ports from ``axi_aresetn``. The stage now leaves clock gates out. The same run used a hold
margin of 20 ps. The rerun gives 10 ps in the clock stage and 15 ps at global route, since
most of the endpoints within 20 ps were scan shift paths between neighbouring flops.

Result
------

The stage took 13 minutes with 8 threads::

    clock: pass 1, 73 leaves with early port registers
    clock: pass 2, 37 leaves with early port registers
    clock: pass 3, 3 leaves with early port registers
    clock: pass 4, 1 leaves with early port registers
    [INFO RSZ-0032] Inserted 267 hold buffers.
    5_cts: wns 0.000 ns, tns 0.000 ns, hold -0.018 ns, ..., cell area 12100.1 um2, ..., instances 99264

.. list-table::
   :header-rows: 1

   * - figure (SS, placement parasitics)
     - run ``cts_first``
     - this run
   * - port registers of clk beyond 62.5 ps
     - 365 of 1,050
     - 0 of 1,050
   * - earliest and latest port register against the mean (ps)
     - -100.0 and +36.9
     - -51.1 and +35.4
   * - setup WNS, hold WNS (ns)
     - 0.000, -0.018
     - 0.000, -0.018
   * - hold buffers
     - 154
     - 267
   * - instances
     - 98,253
     - 99,264

The 114 port clock buffers and the remaining hold miss (the ports from ``axi_aresetn``, left to
the ECO stage) are in the table above. The arrivals were measured with placement parasitics;
the figure that counts is sign-off's on the routed database.
