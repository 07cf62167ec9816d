=====================================================================
r26: releases 1.2 and 2.5, the port faults mended and laid out afresh
=====================================================================

Three faults were reproduced at the ports on the RTL of releases 1.1 and 2.4
and mended in ``eco/port_faults.patch`` and ``eco/stall_first.patch``
(*Neversink-GCE engine specification*, Releases 1.2 and 2.5). Both lines were
then laid out afresh in the working build, at 8 threads, and signed off with
``--record``. Sign-off is ``signoff run``'s own reading; the tuning stage's
reading is OpenSTA on OpenROAD's extraction, one corner a session, as
sign-off reads it; the router's reading is the ECO session's own.

The faults on the old RTL
=========================

The new testbench cases, run in the simulator on each line's RTL before the
mend (seed 1):

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Release 1.1 / 2.4 RTL
     - Mended RTL
   * - ``order_timing_take``
     - record 1: ``...805001af00000009`` where ``...805001af00000006`` is
       expected; the four holes programs also end in code 9
     - code 6 in all five
   * - ``stall_fault_kind``, ``_instruction``, ``_config``, ``_second``
     - code 1, 4, 4 and 1 (2.4 only); ``_third`` gives code 10 already
     - code 10 in all five
   * - ``shift_traffic`` rounds
     - ``FATAL: rtl/gce_hash.sv:316: seq_start1 without seq_want and
       seq_free1`` about 8 ns into the sixth shift
     - 24 rounds and ``shift_after`` pass

The design check allows twelve runs, so a first layout of the cases as
three runs of their own failed ``bench/runs: 14 runs (at most 12)``; they
join the ``window``, ``illegal`` and ``reset`` runs. The model first
predicted code 1 or 4 for the stall cases; it now decides the stall when a
beat of another kind follows beat 0 or 1 of a packet that must stall, and
the three TLAST cases (code 4) hold the exception for a correction beat's
own fault.

Release 1.2
===========

Release 1.0's flow on release 1.2's sources reached GDS with +23.3 ps of
setup and +12.7 ps of hold in the router's reading after the timing ECO.
Sign-off (``build/signoff/rel12``): SIGNOFF PASS, 29 passed, with the
figures below; every own check passed (scan shift through 16 chains of 834
and 835 flops, four-state reset, floorplan, feed points, clock report,
SLVT 2.52%, no layer above M7, views, grid tracks with M5 at 28.3%).

The grade's layouts
===================

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Layout
     - Change
     - Result
   * - A
     - Release 2.1's flow on the grade's mended sources, then the SRAM
       clock gate and spare stages, as before
     - The base tuning stage read -9.6 ps of setup at SS
       (``u_ingress.beat_last`` to ``u_ingress.config_beat[0]``) and
       +2.8 ps of ingress hold at SS, against the grade's 8 ps; the
       router's reading after the ECO had +6.1 and +8.3 ps and added no
       delay cell. The port registers came +17.0 to +29.9 ps after the mean
       at SS (release 2.4: +10.2 to +19.2)
   * - B
     - The ECO reads the functional constraints again after extraction;
       the tuning stage keeps each register's onward setup
     - Base +4.3 ps of setup and +12.3 ps of ingress hold at SS, +9.0 ps of
       hold at FF. Sign-off failed its clocks check, 4 of 13,456 clock pins
       over 60 ps at TT (63.6 ps at ``spare_ingress_09_sdfh0/CLK``, a
       52.3 um stub on a tap net), and the clock report missed the SRAM
       advance at SS by 0.2 ps (``u_reorder.g_bank[1]``, 29.8 ps)
   * - C
     - The SRAM gates aim at 34 ps of advance at least; the spare plan adds
       the stub's slew on a net above the leaves (0.45 ps a um, 58 ps)
     - SIGNOFF PASS, 30 passed; the largest clock pin slew 54.5 ps at TT;
       the seed SRAM 27.4 ps ahead at SS, open (below). A first try at the
       leaves' 56 ps sent a module to share a leaf and read 61.7 ps
   * - Trial
     - A separate build: a late SRAM's buffer fed from the net one level up
       the tree
     - Five SRAM buffers moved to the trunk, the seed SRAM still 3.7 ps late
       on its aim after the last sizing round, and the gated stage's ingress
       tuning took 277 threshold swaps where layout C took 38; stopped and
       not used

Diagnosis of layout A. The tuning stage chose ``SDFHx1_ASAP7_75t_R`` for
``beat_last`` to gain hold at its D pin and never read the register's own
paths: the slower clock-to-output took 20 ps from the head path. The ECO
read the functional constraints before extracting, so ``at_mean_arrival``
picked the port budgets' reference register on unextracted timing. On the
same database, a router session read ingress hold at 16.7 ps with the
constraints read first and at 3.3 ps once they were read again after the
extraction, beside sign-off's 2.8 ps.

Diagnosis of layout B. The spare plan let a register join a tap net whose
nearest pin had at most 45 ps, without the stub's own slew: 40.5 ps at the
pin and a 52.3 um stub gave 63.6 ps. The SRAM clock gate stage keeps each
macro's arrival at the base's, and the base tree, built on placement
estimates for 40 ps of advance, left ``u_reorder.g_bank[1]`` at 31.9 ps on
the routed layout; the gate took 2.1 ps more.

On layout C the tree left the seed SRAM 26.9 ps ahead before any gate; the
fastest gate (``ICGx8DC_ASAP7_75t_SL``) and an SLVT buffer end 8.4 ps late
on the 34 ps aim, and the final layout reads 27.4 ps. The other ten SRAMs
are 31.7 to 46.9 ps ahead. The aim is open in ``tb/pending`` after the three
attempts above (B, C and the trial); every SRAM pin passes setup and hold in
sign-off.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.5 (layout C)
   * - Sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Setup, func, SS / TT / FF
     - +16.6 / +112.1 / +161.2 ps
     - +4.7 / +51.1 / +81.2 ps
   * - Hold, func, SS / TT / FF
     - +34.9 / +19.9 / +12.4 ps
     - +15.4 / +14.7 / +9.0 ps
   * - Ingress at SS, setup / hold (tuning stage)
     - n/a
     - +5.2 / +15.8 ps
   * - Power at the workload
     - 70.61 mW
     - 46.31 mW
   * - Drop, VDD / VSS
     - 2.34% / 1.94%
     - 1.45% / 1.17%
   * - Placed and synthesized cells
     - 47,392 and 40,265
     - 48,522 and 40,426
   * - Clock: mean insertion SS / FF, skew SS / FF
     - n/a
     - 304.6 / 192.6 ps, 78.8 / 57.2 ps
   * - Port registers from the mean, SS / FF
     - n/a
     - +16.1 to +28.7 / -6.4 to -0.8 ps
   * - Largest clock pin slew at TT
     - 27.8 ps
     - 54.5 ps (``spare_expander_02_sdfh0``)
   * - Mutants, all / control; line and branch coverage
     - 96.7% / 100%; 99.8% / 99.7%
     - 96.7% / 100%; 99.8% / 99.7%
   * - Planted faults (normal run)
     - 13 of 13
     - 18 of 18
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
   * - Global route, edges over their adjusted capacity; router violations
     - 13; 0
     - 7 (base layout); 0

Every own check passed on release 1.2's layout and on release 2.5's, the
clock report's with the grade's open aims listed. The CI script, in a clean
clone of 95693ae with only ``PATH`` and an empty ``HOME``, beside the
working build's runs at the lowest priority: 10 passed, 0 failed, in
1,848 s.

Not measured: the router's reading of setup on the grade stays below
sign-off's (-31.1 against -9.6 ps on layout A's worst path) and was not
chased further, since the tuning stage reads as sign-off does.
