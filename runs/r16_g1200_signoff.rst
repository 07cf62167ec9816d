=========================================
r16: sign-off of the 1,200 MHz grade
=========================================

The grade's layout is trial 6 of run r14, tuned: release 1.1's sources
synthesized at 833.3 ps and laid out from scratch in release 1.1's die, pins,
pin order and feed points, through the clock tree, routing, the timing ECO
with its ingress hold step, the ingress tuning stage (16 threshold swaps),
GDS and views. ``make g1200-signoff`` ran the whole sign-off (run g1200)
and the own checks on that layout, and the sign-off was run once more with
``--record`` (run g1200_rec) to write the grade's row of ``runs/signoff.csv``.

Run g1200 passed every check but ``record``, which had no row yet for the
grade::

  PASS  frozen       3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        8 of 8 items passed
  PASS  faults       11 of 11 items passed
  ERROR record       0 of 1 items passed
    error run: runs/signoff.csv has no row for gce_engine_1200: run once with --record, and commit it

The record run (run g1200_rec, excerpt in ``r16_signoff_excerpt.txt``) gave
``SIGNOFF PASS gce_engine_1200: 30 passed; not applicable: antenna, rebuilt,
levels, record`` with the same figures, and wrote the grade's row. The
frozen check held pins, pin order and outline to release 1.1's final DEF. The goals gave two round units, an AND latency of 27 + 36 = 63 against
64, a dependent XOR on the next cycle, 60.0 AND gates and 240.0 labels a
microsecond, and a die of 39,042 um2.

Timing
======

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, func
     - +1.7 ps
     - +59.0 ps
     - +93.1 ps
   * - Hold, func
     - +24.2 ps
     - +13.5 ps
     - +3.6 ps
   * - Setup, shift
     - +3.61 ns
     - +3.72 ns
     - +3.79 ns
   * - Hold, shift
     - +24.2 ps
     - +13.5 ps
     - +4.7 ps

The worst setup path is an ingress input. The worst path of each group, on
the final layout as sign-off reads it (``make GRADE=1200
path-groups-final``: OpenROAD's extraction and OpenSTA, run r15), against
the same groups at placement before the first change (run r14, trial 1):

.. list-table::
   :header-rows: 1

   * - Group
     - Placement, trial 1
     - Final layout
   * - Ingress inputs
     - +4.7 ps
     - +1.0 ps
   * - ``s_axis_tready``
     - +76.0 ps
     - +61.5 ps
   * - Egress outputs
     - +107.2 ps
     - +115.5 ps
   * - ``m_axis_tready``
     - +113.0 ps
     - +23.2 ps
   * - XOR forward
     - +51.0 ps
     - +46.6 ps
   * - Hash loop
     - +62.9 ps
     - +34.6 ps
   * - Issue
     - +158.8 ps
     - +127.7 ps

The clock tree has 343 ps of latency and 40 ps of skew at SS, with a clock
slew of 32.9 ps and the port registers within 15.2 ps of the mean arrival.
The clock report gives 370.0 ps mean insertion at SS and 212.4 ps at FF, port
registers within 15.5 ps (SS) and 14.8 ps (FF) of the mean, and the SRAM
clocks 39.0 to 48.9 ps ahead of the registers that drive them at SS.

Layout and power
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Grade
   * - Placed cells
     - 46,506
     - 47,357
   * - Hold buffers among them
     - 1,075
     - 1,467
   * - SLVT share (own check)
     - 4.41%
     - 4.04% (1,913 cells)
   * - Power at the workload
     - 70.3 mW: clock 1.9, sequential 4.3, combinational 4.9, macro 59.2
       (33.2 mW of the SRAMs' own and 26 mW of the memory table); leakage
       1.5 mW
     - 75.6 mW: clock 2.1, sequential 4.8, combinational 5.4, macro 63.2
       (the SRAMs' own Liberty power at the workload, 37.2 mW, and the
       specification's 26 mW of memory-table power added to them); leakage
       1.5 mW, included in those groups, of which 1.4 mW is the SRAMs'
   * - Static drop, VDD and VSS
     - 2.34%, 1.93%
     - 2.51% (17.6 mV), 2.08% (14.5 mV)
   * - Grid tracks, M5, M6, M7
     - 28.3%, 22.3%, 18.4%
     - 28.3%, 22.3%, 18.4%
   * - Wire length
     - 586,877 um
     - 594,205 um
   * - DRC violations
     - 0
     - 0

Own checks
==========

Every own check passed on the grade's layout: the scan shift through all 16
chains of the final netlist (834 and 835 flops, every output non-inverted),
the four-state reset of release 1.1's sources, the floorplan and scan
targets on the placed DEF, the feed points, the clock report at SS and FF
(in ``build/g1200/flow/clock_report_*.log``, apart from release 1.0's and
1.1's), the SLVT share, the removed layers in the GDS and the view, the view
read-back (the LEF has release 1.1's die, 559 pin bits on their edges and
layers and every feed point, and the timing models agree with the routed
design within 2 ps at SS and FF) and the grid tracks.

A second build of the grade from synthesis, in a folder of its own, gave the
same tuning readings and the same 16 swaps, so the flow repeats at its fixed
thread count. Not run here: the release bars (run r17). Mutant 14 survives in the grade
as in release 1.1 (93.3% of the mutants by the design's own testbench, 100%
of the control mutants).
