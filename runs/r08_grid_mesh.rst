===========================================
r08: one grid mesh and the tile block moved
===========================================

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

That band, between the banks and the reorder macros, is 28 um high and is
the only row of cells that joins the west half of the die to the east half.
Every later run left its last edges at the middle of it, near x = 154 um,
where the traffic between the halves is largest. Five changes to the
placement around the band (runs e2 to e7 below) moved the overflow or made
it worse. The overflow also varied between runs that differed only in the
scan chains or the M6 pitch (5 edges in route7, 23 in route8), all within the
real track count, and every detailed route ended with no marker.

The last change kept a quarter of M2 to M4 back for the detailed router, as
before, and 0.15 of M5 to M7, which carry long wires with few vias. On
route8's clock tree database a global route alone then left 6 edges instead
of 18. Keeping only 0.10 of M5 to M7 left none over the adjusted capacity,
but the router then reported 117% of what detailed routing can fill at its
tightest spot and 3% of the die above 100%, so the demand was only hidden,
and 0.15 was kept. The flow run with it (route9) ended global routing with
one edge over, at (153.9, 70.7) um, where an M5, an M6 and an M7 VDD shape
and their via stack meet in the middle of the band. A run with the M5 stripes
shifted by a quarter pitch (e8) left two edges elsewhere, so the shift was
not kept. This one edge is listed as open.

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
   * - route7
     - r07b with the chains restitched along the tree (run r09)
     - 5
     - +10.0
   * - e9
     - route7 without the soft blockages over the bank channels
     - 172
     - +25.5
   * - e10
     - route7 with 6 um strips at the bank pin edges instead
     - 27
     - +35.1
   * - route8
     - route7 with M6 every 4.0 um and a buffer at each scan output
     - 23
     - +39.9
   * - e11
     - route8 with a placement density of 0.50
     - 7
     - +24.0
   * - e12
     - e11 with 0.15 kept back on M5 to M7
     - 4
     - +19.4
   * - route9
     - route8 with 0.15 kept back on M5 to M7
     - 1
     - +13.0
   * - e8
     - route9 with the M5 stripes a quarter pitch east
     - 2
     - +20.9

A placement density of 0.50 (e11, e12) also cost setup slack: e12 ended its
ECO at +10.5 ps against +45.1 ps for route8, so the density stayed at 0.60.

Drop
====

Sign-off of route7 (M6 every 3.5 um) read 2.17% on VDD at tile buffer 1 and
1.82% on VSS at tile buffer 2. The drop evaluator read 2.32% and 1.92% on
route8, with M6 every 4.0 um. The sign-off figures of the final layout are in
the run table.
