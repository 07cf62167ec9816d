====================================
r11: clean sign-off of release 1.0
====================================

Release 1.0 is commit 4509243. A fresh clone of it, with no ``build/``
folder, ran ``make signoff`` at the default 8 threads. The make rebuilt the
reduced stack, synthesis, the flow to GDS with the ECO, the views and the
placed DEFs, then ran the sign-off command and the own checks. It took 32.5
minutes and exited 0. The final DEF is the same, byte for byte, as that of
run route9 (record r10).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/gce_engine.toml``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt,
       levels. The record check passed against ``runs/signoff.csv``.
   * - ``make scan-sim``
     - PASS, 16 chains of 833 and 834 flops
   * - ``make reset-sim``
     - PASS, no control output unknown after reset
   * - ``make check-floorplan``, ``make check-feed-points``
     - PASS
   * - ``make clock-report``
     - 1,024 hold cells, largest clock pin slew 65.2 ps (SS) and 32.2 ps (FF)
   * - ``make check-slvt``
     - PASS, 4.41% of the cells
   * - ``make check-gds-layers``
     - PASS, nothing above M7
   * - ``make check-views``
     - PASS: LEF abstract, timing models within 0.71 ps of the routed design
       at both corners, netlist, layer check of the released GDS
   * - Grid tracks on the final DEF
     - PASS, highest M5 at 28.3%, M6 22.3%, M7 18.4%

``signoff run signoff/gce_engine.toml --release`` then ran on the same build.
It gave SIGNOFF PASS with the same figures, and its faults check planted all
20 faults (the eight review cases, the eight own-check inputs and the four
damaged views), each caught by its check (``r11_release_excerpt.txt``)::

  faults       pass      20 of 20 items passed
  record       pass      24 of 24 items passed
  SIGNOFF PASS gce_engine: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels

The figures of both runs are those of the README's table: setup +23.0 ps at
SS (func), hold +10.2 ps at FF, drop 2.34% on VDD and 1.93% on VSS, 46,233
placed cells, power 70.3 mW, DRC 0, LVS clean.
