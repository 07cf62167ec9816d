=====================================
r01: trial synthesis and round units
=====================================

The whole engine was synthesized at the slow corner with the three threshold
voltages offered, registers kept by name and polarity, and the instantiated
clock gates kept. The run was repeated with the package constant
``ROUND_UNITS`` set to 1 in a build copy of the package.

.. list-table::
   :header-rows: 1

   * - Round units
     - Cells (macros included)
     - Registers
     - Standard-cell area (um2)
   * - 2
     - 39,214
     - 13,053
     - 6,690
   * - 1
     - 34,860
     - 12,173
     - 6,039

With two round units the first placement (r02) holds 43,530 cells. The clock
tree and hold buffers are expected to add a few thousand more, which brings
the count close to the 50,000 of the specification. One round unit would
place about 39,000 cells and end further from it, so ``ROUND_UNITS`` stays at
2, as planned. The expander (8,000 cells against 7,000 planned) and the ingress
(7,000 against 4,000) are over their estimates, mostly by inverters behind the
kit's flip-flops, which have only an inverted output.
