==================================
r10: sign-off of the route9 layout
==================================

Run route9 is the layout that commit 7d8c0ab builds: one power mesh over
cells and SRAMs with M6 every 4.0 um (run r08), the tile block 16 um east
and 28 um north of the core's corner, the scan chains restitched along the
clock tree with a driver of their own at each scan output (run r09), and
0.15 of M5 to M7 kept back at global routing. The flow ran at 8 threads
from the synthesized netlist to GDS and views, and the whole sign-off ran
with ``--record``, which wrote ``runs/signoff.csv``.

The verdict is SIGNOFF PASS, with 29 checks passing and five that do not
apply (frozen, antenna, rebuilt, levels, and record in a recording run).
The excerpt of its report is in ``r10_signoff_excerpt.txt``::

  electrical   pass      13 of 13 items passed
  ir           pass       2 of 2 items passed
  faults       pass       9 of 9 items passed
  SIGNOFF PASS gce_engine: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record

The faults check planted the nine faults that need no layout. The eleven
marked for a release run only with ``--release``.

.. list-table:: route6 (r05) against route9
   :header-rows: 1

   * - Figure
     - route6
     - route9
   * - Verdict
     - SIGNOFF OPEN (VSS drop)
     - SIGNOFF PASS
   * - Setup slack, SS, func
     - +45.8 ps
     - +23.0 ps
   * - Hold slack, FF
     - +11.0 ps
     - +10.2 ps
   * - Static drop, VDD
     - 2.66%
     - 2.34% (16.3 mV)
   * - Static drop, VSS
     - 6.57%
     - 1.93% (13.5 mV)
   * - Placed cells
     - 52,143
     - 46,233
   * - Standard cell area
     - 8,725.5 um2
     - 8,332.9 um2
   * - Power, workload
     - 70.0 mW
     - 70.3 mW
   * - Routed wire
     - 560,577 um
     - 582,449 um
   * - Global route overflow
     - 59 edges
     - 1 edge
   * - DRC, router markers
     - 0, 0
     - 0, 0

The setup slack fell by 23 ps, mostly on the ingress, where the worst path
(``s_axis_tdata``) now ends; it also varied by 35 ps between layouts that
differed only in the grid pitch (route7 +10.2 ps, route8 +45.1 ps at the
ECO). The one global route edge over capacity lies at (153.9, 70.7) um, in
the middle of the sequencer band; run r08 records the attempts to remove
it. It is within the real track count, and detailed routing ended with no
marker.

The project's own checks then ran on the same layout, as ``make signoff``
runs them, and all passed: the scan shift through all 16 chains (834 and
833 flops, none inverting end to end), the four-state reset simulation, the
floorplan and scan targets, the feed points, the clock report (1,024 hold
cells, largest clock pin slew 65.2 ps at SS), the SLVT share (4.41%), the
layer check of the GDS, the view read-back, and the grid tracks (highest M5
at 28.3%, M6 22.3%, M7 18.4%).
