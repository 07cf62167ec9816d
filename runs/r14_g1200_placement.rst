=====================================================
r14: trial placement of the 1,200 MHz grade
=====================================================

The grade synthesizes release 1.1's sources (the correction order patch
applied) at 833.3 ps and lays them out in release 1.1's die, pins, pin order
and feed points, with release 1.1's flow settings and the grade's
constraints. Synthesis gives 40,648 cells and 13,355 registers, 359 cells more
than at 937.5 ps, with a worst slack of -75.9 ps by fan-out wires before any
repair (high-fanout SRAM address nets, which placement buffers).

Timing below is the slow corner in mode func with scan flops, clock gates,
5% derates and 30 ps of setup uncertainty, from ``make GRADE=1200
path-groups`` on the detailed-placed database (placement estimates, ideal
clocks). The groups are those of the plan's short paths.

Placement
=========

.. list-table::
   :header-rows: 1

   * - Group
     - trial 1, release 1.1's settings
     - trial 2, port registers at their pins
   * - Ingress inputs
     - +4.7 ps
     - +93.6 ps
   * - ``s_axis_tready``
     - +76.0 ps
     - +41.6 ps
   * - Egress outputs
     - +107.2 ps
     - +139.1 ps
   * - ``m_axis_tready``
     - +113.0 ps
     - +118.3 ps
   * - XOR forward
     - +51.0 ps
     - +69.2 ps
   * - Hash loop
     - +62.9 ps
     - +40.7 ps
   * - Issue
     - +158.8 ps
     - +158.7 ps
   * - Whole design
     - +4.7 ps
     - +36.0 ps

Both trials are well inside the 5% window (-42 ps) before the clock tree.
In trial 1 the ingress registers sat up to 30 um from their pins, and the
port buffer that the placer chose was the smallest buffer, so the ingress
path ran at 172 ps of slew. Trial 2 holds each ingress register and the
``s_axis_tready`` register in the row level with its pin through global
placement, with a BUFx4 port buffer beside it (``flow/port_registers.tcl``,
``flow/port_buffers_place.tcl``). The ``s_axis_tready`` figure falls because
the resizer set its output buffer to the smallest hold buffer while slack
was in hand; the clock tree repair sizes it again.

After the clock tree
====================

Trial 1 went through routing and the timing ECO stage unchanged. Its sign-off
(slack, clocks, electrical and constraints only, run g1200_quick1) failed on
the ingress alone::

  FAIL  slack        31 of 36 items passed
    fail setup/func/SS: -0.000589 ns, s_axis_tdata[81] to u_ingress.beat_data[81]$_DFF_P_/D; 6 of 28404 endpoints miss
    fail hold/func/FF: -0.010671 ns, s_axis_tdata[23] to u_ingress.beat_data[23]$_DFF_P_/D; 228 of 28403 endpoints miss
  PASS  electrical   13 of 13 items passed

The cause is the window between setup at SS and hold at FF on an input that
feeds a register directly. The input delay counts from the reference
register's clock, late at SS and early at FF, and the ingress register's own
clock is taken early at SS and late at FF. With about 440 ps of insertion
delay the 5% derates take about 59 ps from setup at SS and 33 ps from hold at
FF, and the ingress registers sit behind their clock gate two levels deeper
than most registers. Hold at FF then needs about 46 ps of data delay, which
costs about 100 ps at SS, against the 193.3 ps that the port leaves less the
setup time of the scan flop (35.7 ps for the RVT flop).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - After the timing ECO, flow (setup / hold)
     - Sign-off (setup / hold at FF)
   * - 1
     - release 1.1's settings
     - +0.3 / -11.4 ps
     - -0.6 / -10.7 ps (run g1200_quick1)
   * - 2
     - port registers at their pins
     - +0.6 / -7.1 ps
     - not run
   * - 3
     - SLVT port registers at placement
     - the resizer set them back to RVT before the tree; the timing
       ECO's repair was taken back as a whole (+6.0 / -52.6 ps)
     - not run
   * - 4
     - trial 3's placement; SLVT port registers at the timing ECO, which
       does not size them back; hold repair keeps 3 ps in hand at the tree
       and the ECO, setup repair 2 ps
     - +2.7 / +2.2 ps
     - +1.2 / +4.5 ps, every other check passed but the goals, whose
       testbench figures the run left out (run g1200_try4)
   * - 5
     - trial 4's settings from a fresh placement without the SLVT swap
     - +3.5 / -6.0 ps
     - not run
   * - 5, ECO again
     - delay cells of every threshold for hold repair, then a hold step that
       adds one SLVT delay cell, or a size up, where setup allows, aiming at
       1 ps of hold
     - +0.5 / +0.6 ps
     - met / -2.7 ps (run g1200_try5)
   * - 6
     - trial 5's ECO settings from a fresh placement with the SLVT swap at
       placement (the committed placement), hold step aiming at 4 ps
     - +0.6 / +0.9 ps
     - -1.2 / +3.6 ps (run g1200_slack9)
   * - 6, tuned
     - threshold swaps on the ingress input paths, chosen on OpenROAD's
       extraction and OpenSTA at each corner (``flow/ingress_tune.tcl``),
       aiming at 1 ps of setup and of hold: 16 swaps
     - +1.0 / +3.3 ps in that reading
     - run r16

The trials show the window: the same settings close or miss by a few ps
from one placement to the next, and the router's extraction read the
ingress hold 3.3 ps better than sign-off in trial 5 and 2.3 ps worse in
trial 4, and the setup up to 1.8 ps better in trial 6. Run r15 traces these
differences to the extraction, the timer and the reference register of the
port delays. The last stage therefore chooses its swaps on a reading that
reproduces sign-off's, and keeps every footprint so that the routing
stands. Trial 6, tuned, is the grade's layout.

Not checked here: the fast corner's placement timing (hold is judged after
the tree), and the shift mode, whose 3,970 ps budget is far from binding.
