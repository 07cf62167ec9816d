=========================================
r12: correction order ECO (release 1.1)
=========================================

Release 1.1 adds ``ERR_CORRECTION_ORDER`` as a functional ECO on release
1.0's final database. ``eco/eco1.tcl`` adds the new logic of
``eco/eco1_logic.sv``, synthesized alone at the cut of the release 1.0
netlist, takes over the loads that the flag and the error select pass
through, threads the new flops into the scan chains, places the new cells
with every start cell locked, routes incrementally and repairs timing and
hold with release 1.0's margins (5 ps setup, 8 ps hold). The ECO stage takes
about 2 minutes at 8 threads, and it repeats exactly.

Trials
======

Three trial runs of the ECO stage decided the RTL and the constraints of the
new logic. Timing is the ECO session's own extraction at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup after repair
     - Worst path
     - Change that followed
   * - try1
     - -525.3 ps
     - ``correction_beat[0]`` through the head's take decision (at 1,044 ps)
       into a 9-bit incrementer of ``corrections``
     - The take of beat 63 is registered first (``correction_closed``) and
       added one cycle later, with the sum used at the head (RTL patch)
   * - try2
     - -265.5 ps
     - ``held_valid`` through the head beat's select (at 891 ps) into the
       slot compare, mapped for area against a 300 ps input delay
     - Input delays of the new logic set from the arrivals in the release
       1.0 layout (``eco/eco1_logic.sdc``): 500 ps for the head beat, 680 ps
       for the take decisions
   * - try3
     - +6.6 ps
     - met; repair swapped the threshold of 27 new cells
     - kept; ``make eco1`` gives the same database, byte for byte

A second repair by the router was not run, since the sign-off reads +23.6 ps.

Result
======

The sign-off of the ECO configuration, without the testbench checks (run
eco1_try3), passed every layout and timing check. The frozen check compared
the final DEF with release 1.0's::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  cells_added 273  cells_moved 0  cells_removed 0  cells_resized 0  nets_rerouted 575

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, SS, func (sign-off)
     - +23.0 ps
     - +23.6 ps
   * - Setup, SS, shift (sign-off)
     - +3.56 ns
     - +3.56 ns
   * - Hold, FF and SS, both modes (sign-off)
     - +10.2 ps, +29.2 ps
     - +11.0 ps, +29.2 ps
   * - Issue path from ``ot_status[0]`` (ECO session)
     - +181.5 ps
     - +146.2 ps
   * - Issue path from ``ot_status[1]`` (ECO session)
     - +250.2 ps
     - +171.6 ps
   * - Placed cells
     - 46,233
     - 46,506
   * - Cells added: new logic, scan inverters, repair, hold
     - n/a
     - 212, 4, 6, 51
   * - Static drop, VDD and VSS
     - 2.34%, 1.93%
     - 2.34%, 1.93%
   * - Grid tracks, M5, M6, M7
     - 28.3%, 22.3%, 18.4%
     - 28.3%, 22.3%, 18.4%
   * - SLVT share
     - 4.41%
     - 4.41%
   * - Scan chains
     - 833 and 834 flops
     - 834 and 835 flops

The issue path loses 35 to 79 ps, because each reader of the reorder status
now sees one more gate, and keeps more than 140 ps. The worst setup path of
the design is elsewhere, in release 1.0 and in 1.1.

The own scripts passed on the ECO's layout (``make eco1-checks``): scan shift
through all 16 chains of the ECO netlist, every output non-inverted after 834
or 835 shifts; the four-state reset of the changed RTL; feed points; clock
report (13,355 registers, skew 30.1 ps at SS); SLVT share; layer check; view
read-back, with both timing models within 2.0 ps of the routed design; and
grid tracks. The floorplan check was not run on the ECO, because it reads a
placed DEF, and the frozen check holds the ECO to release 1.0's placement,
pins and outline.

The whole sign-off of the ECO configuration then ran on the same build with
``--record`` (run eco1), which wrote the ECO's rows of ``runs/signoff.csv``
under its own name, since the command keeps one file for every
configuration. It gave SIGNOFF PASS (``r12_signoff_excerpt.txt``)::

  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        12 of 12 items passed
  PASS  faults       11 of 11 items passed
  SIGNOFF PASS gce_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The faults check planted the eleven faults that need no layout; the others
run with ``--release``. The mutant check caught 29 of 30 drawn mutants and 20
of 20 control mutants. Mutant 14 survives, and the one mutant drawn in the
new logic (``correction_closed`` stuck at 0) was caught.
