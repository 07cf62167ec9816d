===================================
r13: clean sign-off of release 1.1
===================================

Release 1.1 is commit 1dada68. A fresh clone of it, with an empty
``build/`` folder and no folder beside it, ran ``make signoff`` at the
default 8 threads. The make rebuilt release 1.0 from the unchanged sources
(reduced stack, synthesis, the flow to GDS with its timing ECO, views and
placed DEFs), applied ``eco/correction_order.patch`` to a copy, synthesized
the changed RTL and the ECO's new logic, ran the correction order ECO on
release 1.0's final database, then ran both sign-offs and the own checks on
both layouts. It took 70 minutes and exited 0. Both final DEFs are the same,
byte for byte, as those of the working build (runs route9 and eco1).

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0
     - Release 1.1
   * - Sign-off
     - SIGNOFF PASS: 29 passed; not applicable: lock, frozen, antenna,
       rebuilt, levels. Record 24 of 24
     - SIGNOFF PASS: 30 passed; not applicable: lock, antenna, rebuilt,
       levels. Frozen 4 of 4, goals 12 of 12, faults 11 of 11, record 24
       of 24
   * - ``make scan-sim``
     - PASS, 16 chains of 833 and 834 flops
     - PASS, 16 chains of 834 and 835 flops, on the ECO netlist
   * - ``make reset-sim``
     - PASS
     - PASS, on the changed RTL
   * - ``make check-floorplan``
     - PASS
     - not run (placement frozen to release 1.0's)
   * - ``make check-feed-points``
     - PASS
     - PASS
   * - ``make clock-report``
     - 13,329 registers, skew 30.3 ps at SS
     - 13,355 registers, skew 30.1 ps at SS
   * - ``make check-slvt``
     - PASS, 4.41%
     - PASS, 4.41%
   * - ``make check-gds-layers``
     - PASS
     - PASS
   * - ``make check-views``
     - PASS
     - PASS, timing models within 0.71 ps of the routed design
   * - Grid tracks on the final DEF
     - PASS, highest M5 at 28.3%
     - PASS, highest M5 at 28.3%

The lock check does not apply in a clone that stands alone. It passed in
the working copy (runs eco1 and eco1_source).

``signoff run signoff/gce_engine_eco1.toml --release`` then ran on the same
build, in 35 minutes. It gave SIGNOFF PASS with the same figures, and its
faults check planted all 21 faults of the ECO configuration (the eight review
cases of release 1.0 and the change's two, on the changed sources; seven
own-check inputs and four damaged views, on the ECO's layout), each caught
by its check (``r13_release_excerpt.txt``)::

  goals        pass      12 of 12 items passed
  faults       pass      21 of 21 items passed
  record       pass      24 of 24 items passed
  SIGNOFF PASS gce_engine_eco1: 30 passed; not applicable: lock, antenna,
  rebuilt, levels

At a release the coverage and mutant checks count the engine bench alone, so
mutants 9 and 14 both survive there (28 of 30 drawn, 20 of 20 control), within
the bars.

The figures of both runs are those of the README's table: setup +23.6 ps at
SS (func) and +3.56 ns (shift), hold +11.0 ps at FF and +29.2 ps at SS, drop
2.34% on VDD and 1.93% on VSS, 46,506 placed cells with 273 added and none
moved or removed, 575 nets rerouted, power 70.3 mW, DRC 0, LVS clean.
