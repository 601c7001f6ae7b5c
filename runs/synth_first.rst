First synthesis of the full RTL
===============================

The first synthesis of the whole block used the flow's delay settings: the Kogge-Stone carry
map, no full-adder cells, ABC mapping for delay at 1,250 ps over the LVT, RVT and SLVT
libraries of the SS corner, and LVT flops with DFFHQx4 left out.

Yosys reported (``stat`` with the SS Liberty areas)::

       78686 2.06E+04 cells
          46   17.438   DFFASRHQNx1_ASAP7_75t_L
       11345 3.31E+03   DFFHQNx1_ASAP7_75t_L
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
   * - buffers from ABC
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

That is 57% more instances than the plan's 50,000 and 44% more cell area than its 6,500 um2.
The Vt mix was 12,412 LVT, 58,950 RVT and 7,316 SLVT cells (9% SLVT).

The RTL grew while the flow was brought up. The synthesis behind the last placement in
``place_first.rst`` gave 95,965 cells (8,558 of them ABC buffers), 13,331 plain and 48
asynchronous-reset flops and 11,337 um2 of standard cells. The specification's limit of
100,000 cells allows 150,000 in the synthesized netlist, buffers and ties aside.

The core follows the netlist. The planned 232 x 155 um rested on 6,500 um2, while the last
netlist (12,535 um2 after scan replacement) gives 272.8 x 182.0 um at 52%. The macro row then
keeps 20 um channels and 8 um side strips, and the remaining 43 um of width is shared out as
three gaps of 14.3 um between the pairs.
