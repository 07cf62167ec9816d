===================================
r04: routing and the first sign-off
===================================

Runs route1 to route4 took the design through routing, the ECO and the GDS to
the first whole sign-off.

Congestion
==========

A global route of the cts5 placement left 62 overflowing edges (M2 14, M4 29,
M6 19), with the tightest spot at 106% at the mouth of the channel between
banks 2 and 3, under their control pins. Lowering the layer adjustments only
hid the demand (111 to 115% at the tightest spot). Soft blockages 10 um deep
under both bank channel mouths (cts6) took the count to 10. Abutting macros
left three M4 spacing markers after detailed routing (route1), so macros now
keep a 1 um gap, after which detailed routing ends with 0 markers.

The later runs still show 34 to 59 overflowing edges at global route, all
within the real track count and at most 103 to 105% of what detailed routing
can fill, above the west reorder macro's pin edge. Detailed routing closes
them in about 15 seconds with no marker, so it was started against the rule of
routing only from a global route with no overflow. This is listed as open.

Sign-off fixes
==============

.. list-table::
   :header-rows: 1

   * - Run
     - Failing item
     - Cause
     - Fix
   * - route2
     - electrical port_buffers, 17 ports
     - ``scan_in`` and ``test_mode`` met logic with no buffer
     - A BUFx4 on every input that reaches logic directly, before the tree
   * - route2
     - hold in mode shift, -50.1 ps at SS
     - The flow's repairs ran in mode func only
     - The ECO times and repairs both modes at both corners
   * - route3
     - electrical slew, 74 pins over 320 ps
     - The ``scan_en`` tree was never repaired, being constant in both modes
     - The ``scan_en`` net is repaired with its case analysis lifted
   * - route4
     - ir, VDD 10.31% and VSS 21.53%
     - Each macro grid was cut off from the core grid, so an SRAM drew its
       current through the one or two M7 straps over it
     - r05
   * - route4
     - routing, the checker stopped on V9
     - The reduced stack kept V9 and the pad layer
     - The stack script removes every layer above M7

The first sign-off (route4) gave setup
+40.1 ps and hold +11.2 ps over both modes and corners, DRC and LVS clean.
