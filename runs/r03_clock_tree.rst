===================
r03: clock tree
===================

Five tree builds decided the clock structure (runs cts1 to cts5, then cts6
with the placement change of r04). Figures are at the slow corner after the
repair that follows the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Register skew (ps)
     - WNS (ps)
     - Hold buffers
     - Outcome
   * - cts1
     - From the mux output net alone
     - 343
     - not reached
     - not reached
     - Every clock gate's net was left without a tree; slew 3.8 ns at the
       registers. Dropped.
   * - cts2
     - Traced through the mux, gated branches balanced
     - 138
     - +10.3
     - 6,397
     - Repair spent the skew; SRAM clock pins came 100 to 270 ps early.
   * - cts3
     - As cts2 with a 25 ps skew bound
     - not judged
     - not judged
     - 9,968
     - The builder copied the clock mux seven times and moved the root to
       the port. Dropped.
   * - cts4
     - As cts3 without gate copies, SRAMs on their own buffers
     - 20
     - +27.2
     - 3,419
     - Two SRAMs fell back to the root, 180 to 195 ps early.
   * - cts5
     - As cts4 with a 120 um reach for the SRAM buffers
     - 20.5
     - +33.7
     - 3,228
     - All 11 SRAMs clocked 31 to 49 ps ahead of their driving registers.

The SRAM clock pins are taken off the clock net before the tree and hung on
it afterwards, each through its own BUFx4 fed from the tree net whose arrival
lies nearest 40 ps ahead of the mean arrival at the registers that drive the
SRAM. That meets the plan's hold rule for the macros with a few hundred
buffers instead of thousands. Most of the remaining hold buffers sit on scan
inputs, where a flop's output feeds its neighbour's scan input directly.
