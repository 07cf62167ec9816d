==========================
r06: tile block moved east
==========================

The route6 sign-off left 6.57% of VSS drop at tile buffer 0, in the
south-west corner, with no VSS feed column over the tile block. This run
moved the block 16 um east of the core edge, so that the VSS feed columns at
x = 30 and 70 um ran over its two columns and the VDD columns at 10 and 50 um
lay within 8 um of them. Everything else was as in route6. The flow reached
the GDS, with the ECO's timing at +59.4 ps of setup and +11.4 ps of hold, and
sign-off's power and drop checks were run on it.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
   * - route6 (r05)
     - 2.66% at tile buffer 1
     - 6.57% (46 mV) at tile buffer 0
   * - Tile block 16 um east
     - 12.99% (90.9 mV) at tile buffer 0, (26.45, 12.96) um
     - 5.32% (37.2 mV) at bank 2, (161.67, 123.10) um

The move cured the VSS drop at the tiles, whose worst point moved to bank 2,
but the VDD drop at tile buffer 0 rose to 13%. With the block off the core
edge, the grid bridges that join each macro's M6 to the core grid no longer
reach a VDD strap with a feed point beside the lower west tile. The change
was not kept. The next attempt should place the tile block so that each tile
has a fed strap of both nets over it and check that the bridges of both nets
land, before a full run. The drop stays open at its best figure, 6.57% on
VSS from route6.

This floorplan was also the one committed when ``make signoff`` was first run
from a clean checkout (commit dfcd4af): the flow rebuilt every stage to the
GDS and the views, and the whole sign-off gave SIGNOFF FAIL with 26 checks
passing and the drop failing on both rails as above (the lock is not
applicable outside the project's own tree). The recipe then stopped before
the own scripts, so it now runs them after a failing verdict and fails at the
end. The floorplan was put back to that of route6.
