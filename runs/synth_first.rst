First synthesis of the full RTL
===============================

The first synthesis of the whole block ran with the flow's delay settings: Kogge-Stone
carry map, no full-adder cells, ABC mapping for delay at 1,250 ps over the LVT, RVT and SLVT
libraries of the SS corner, and flops mapped to LVT with DFFHQx4 excluded.

Yosys reported (``stat``, SS Liberty areas)::

       78686 2.06E+04 cells
       11345 3.31E+03   DFFHQNx1_ASAP7_75t_L
          46   17.438   DFFASRHQNx1_ASAP7_75t_L
           7    1.837   ICGx1_ASAP7_75t_L
           8  1.1E+04   fakeram_256x128
    Chip area for module '\stlb': 20593.294800

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - flops
     - 11,391
     - 3,327
   * - logic gates
     - 51,173
     - 5,351
   * - inverters
     - 9,198
     - 403
   * - buffers (from ABC)
     - 6,907
     - 505
   * - clock gates and ties
     - 9
     - 2
   * - all standard cells
     - 78,678
     - 9,357
   * - macros
     - 8
     - 11,236

Against the plan this is 57% more instances (78,686 against about 50,000) and 44% more cell
area (9,357 um2 against 6,500 um2). The limit of 100,000 cells in the specification's limits
still holds. The Vt mix came out as 12,412 LVT, 58,950 RVT and 7,316 SLVT cells (9% SLVT).

The core follows the netlist, so the outline grew with it. After scan replacement
(11,371 flops to SDFH) the netlist holds 10,528 um2, and the floorplan stage sized the core at
260.3 x 173.3 um. The macro row then needs only 20 um channels and 8 um side strips, and the
remaining 30 um of width is shared out as three gaps of 10.15 um between the pairs.
