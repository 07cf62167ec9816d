==========================================
r08: one grid mesh and the tile block moved
==========================================

Run r07 found the route6 drop in two places. At the tile buffers the VSS
current of the south-west corner ran out of one fed M7 strap, at (30, 30)
um, and at bank 2 the macro grid reached no fed VSS strap over its bridges.
This run replaced the macro grids and their bridges with one mesh, moved the
tile block out of the corner, and judged each candidate with the drop
evaluator (``make drop-try`` repeats sign-off's static analysis) before a
flow run.

Candidates
==========

Each try rebuilt the grid on the route6 database with its signal wires taken
off, moved the tile macros where the row says, and ran the analysis with
sign-off's instance powers and the 48 feed points. A moved macro left its
old cells in place, so cell readings near the old and new tile places are
rough. The worst macro reading is given.

.. list-table::
   :header-rows: 1

   * - Try
     - Grid (M5, M6 per net)
     - Tile block moved
     - VDD
     - VSS
   * - base
     - route6: core M5 0.12/5.4, M6 0.288/4.0, macro grids and bridges
     - no
     - 2.66% (tile1)
     - 6.57% (tile0)
   * - A
     - one mesh, M5 0.12/5.4, M6 0.288/4.0, V4 to the SRAM pins
     - no
     - 2.74% (tile1)
     - 6.71% (tile0)
   * - P2
     - as A with M7 1.0 um
     - no
     - 2.42% (tile1)
     - 6.80% (tile0)
   * - T1
     - as A
     - 10 um east, 10 um north
     - 2.79% (tile0)
     - 3.68% (tile0)
   * - T3
     - as A
     - 10 um east, 28 um north
     - 2.88% (tile1)
     - 3.17% (tile0)
   * - G1
     - M5 0.216/5.4, M6 0.288/3.0
     - 16 um east, 28 um north
     - 2.41% (tile1)
     - 1.99% (tile0)
   * - G2
     - M5 0.216/2.7, M6 0.288/3.0
     - 16 um east, 28 um north
     - 2.06% (tile1)
     - 1.75% (tile2)
   * - G3
     - M5 0.216/5.4, M6 0.288/3.0
     - 16 um east, 23 um north
     - 2.36% (tile1)
     - 2.03% (tile1)

The mesh alone did nothing for the tiles (A), and neither did wider M7 (P2):
in the corner the current has one VSS feed point to reach. Out of the corner
each tile has feed points of both nets within 30 um, and the VSS drop fell
to about 2%. The denser M5 then took VDD from 2.41% to 2.06%. M5 and M6 keep
the widths of the kit's wide power via rules (0.216 and 0.288 um), whose
cuts passed the deck in route6.

The same analysis on the placed design of the new floorplan (run r07, grid
G2) read 1.98% on VDD and 1.69% on VSS. With M6 every 3.5 um instead of 3.0,
to give signals more of M6, it read 2.12% and 1.78%.

Global route
============

The first flow run with the new floorplan (r07) ended global routing with 27
overflowing edges. Eight lay at the pin edge of the west reorder macro, on
nets that rose to M6 there to cross the macro to the pins of the east one,
whose logic the soft blockage between the two macros kept out of their
channel. Without that blockage (r07b) the edge kept two, and 15 edges were
left in all, nine of them in the sequencer band under the junction of banks
1 and 2.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflowing edges
     - Slack at global route (ps)
   * - r07
     - mesh G2, tiles moved
     - 27
     - +32.5
   * - r07a
     - M6 every 3.5 um
     - 20
     - +29.5
   * - r07b
     - no soft blockage between the reorder macros
     - 15
     - +28.8
   * - e2
     - reorder macros facing each other across 26 um
     - 85
     - +26.0
   * - e5
     - no soft blockage under the bank channel mouths
     - 29
     - +13.2
   * - e6
     - one soft blockage under all four banks, 6 um strip at the reorder pins
     - 36
     - +57.3
   * - e7
     - the sequencer band held to 50% density in global placement
     - 64
     - +24.5
