=======================
r05: grid bridges
=======================

The first sign-off read 10.31% of static drop on VDD and 21.53% on VSS,
against 3%. The drop script of the sign-off was run again on copies of the
routed design with the grid changed, 76 seconds a try.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - M6 share
   * - As routed in route4
     - 10.31%
     - 21.53%
     - 24.9%
   * - Bridges reaching 8 um, macro M6 pitch 2 um
     - 2.26%
     - 5.97%
     -
   * - Bridges reaching 16 um, pitch 2 um
     - 2.06%
     - 4.93%
     - 35.5%, over the limit
   * - Bridges reaching 16 um, pitch 3 um
     - 2.55%
     - 5.49%
     - 28.4%
   * - As pitch 3 um, M7 straps 0.8 um wide
     - 1.80%
     - 5.61%
     -
   * - Committed (route6)
     - 2.58%
     - 5.76%
     - 28.0%

Each macro's M6 stripes are carried up to 16 um into the rows beside it and
joined to every M7 strap of their net that they cross. The full sign-off on
route6 gave VDD within 3% and 6.57% (46 mV) on VSS at tile buffer 0, with
setup +45.8 ps, hold +11.0 ps and every other check passing. Grid shares
after the change: M5 15.0%, M6 27.5%, M7 18.4%.

The rest of the VSS drop is the path along the M7 straps from the feed point
at (30, 30) um to the tile block in the corner. The tile columns spanned x =
2.1 to 18.8 um and 38.8 to 55.5 um, so no VSS feed column ran over them,
although the plan asks for the tile buffers to sit under feed columns of both
nets. The next run moves the block.
