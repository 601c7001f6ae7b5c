CANDIDATES from the cell count
==============================

The first synthesis of the full RTL gave 78,686 cells with CANDIDATES = 16 (run record
*First synthesis of the full RTL*), far above the planned 50,000 placed instances. The
specification accepts 8 to 24 candidates, so we synthesized the RTL of the same commit at 8 and
16 with one plain Yosys script (read_slang with ``-G CANDIDATES=N``, generic synthesis, LVT flops,
``abc -D 1250`` over the SS libraries) and compared the counts.

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - cells
     - flops
   * - 8
     - 72,016
     - 12,281
   * - 16
     - 78,533
     - 13,380

Each level of the walk keeps two candidate entries of 137 bits, so 8 fewer candidates remove
about 1,100 flops and the muxes that select among them. CANDIDATES = 8 comes nearest to 50,000
and is now the default of ``stlb`` and of the reference model. All ten bench runs pass at 8
(0.944 lookups per cycle, worst hit 6 cycles). An earlier RTL, which did not yet keep the
candidate entries, gave the same count at 8, 16 and 24; that comparison is superseded.

The script's counts are below the flow's (95,965 cells at 16 in the flow's synthesis, which
maps for delay and adds 8,558 ABC buffers), so only the difference is used here. The block
stays above 50,000 at any setting, because the register block alone holds 4,608 key flops
(staged and active keys) and the design has about 12,000 flops in all.
