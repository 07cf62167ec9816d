====
Runs
====

The RTL is frozen at commit c72b25d. At freeze the design synthesizes to
39,882 cells on a core of 228.744 x 163.35 um inside a die of 232.848 x 167.67
um, from the 52% starting utilization at 1.40:1. A later RTL change needs a
reason from a report, a review or a failing test. Release 1.1 changes the RTL only
through ``eco/correction_order.patch``, applied to a copy, and its layout is
an ECO on release 1.0's (run r12). Release 2.0 lays out release 1.1's
sources afresh at 1,200 MHz (runs r14 to r17), and release 2.1 lays that
placement out again on a designed clock tree (runs r18 and r19). Release
2.2 gates the grade's SRAM clocks by their enables, as an ECO on release
2.1's layout through ``eco/sram_clock_gate.patch`` (runs r20 and r21).
Release 2.3 adds 48 spare cell modules to release 2.2's layout as an ECO,
with no RTL change (runs r22 and r23). Release 2.4 makes the correction stall
an error through ``eco/correction_stall.patch``, in spare cells and metal
alone on release 2.3's layout (run r24). Releases 1.2 and 2.5 mend three
faults seen at the ports through ``eco/port_faults.patch`` and
``eco/stall_first.patch`` and lay both lines out afresh from their sources
(runs r26 and r27).

Each row is a run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derate and 30 ps setup uncertainty, read from the flow's
own reports unless the row says sign-off. Before the clock tree the clocks are
ideal. Area is the standard-cell area without taps, macros excluded. The record
of each run is in the file that the first column names.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `r01 <r01_trial_synthesis.rst>`_
     - 25860c6
     - synthesis, R = 2 and R = 1
     - met (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 39,214 / 34,860
     - 6,690 / 6,039
   * - `r02 <r02_first_placement.rst>`_
     - aecea14
     - detailed placement
     - +58.0
     - 0
     - not judged (ideal clocks)
     - 57 edges in a trial global route
     - n/a
     - 43,530
     - 7,846
   * - `r03 <r03_clock_tree.rst>`_
     - ea83e47
     - clock tree (cts5)
     - +33.7
     - 0
     - +9.9
     - 62 edges at a trial global route
     - n/a
     - 43,530 placed, plus 3,228 hold buffers
     - n/a
   * - `r04 <r04_routing.rst>`_
     - ea83e47
     - sign-off (route4)
     - +40.1 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 47 edges, within the real tracks
     - 0
     - 40,079 synthesized
     - 8,747
   * - `r05 <r05_grid_bridges.rst>`_
     - ea83e47
     - sign-off (route6)
     - +45.8 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 59 edges, within the real tracks
     - 0
     - 39,882 synthesized, 52,143 placed
     - 8,726
   * - `r06 <r06_tile_block_move.rst>`_
     - ea83e47 with the tile block moved
     - power and drop (not kept)
     - +59.4 (flow)
     - 0
     - +11.4 (flow)
     - not read
     - not read
     - n/a
     - n/a
   * - `r07 <r07_drop_diagnosis.rst>`_
     - ea83e47
     - drop analysis of route6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r08 <r08_grid_mesh.rst>`_
     - 7cfdde1 (route7: M6 every 3.5 um, no scan output buffer)
     - sign-off (route7)
     - +10.2 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 5 edges
     - 0
     - 46,210 placed
     - 8,278.8
   * - `r09 <r09_scan_hold.rst>`_
     - be47d14 (hold4, on the route6 floorplan)
     - GDS (hold4)
     - +60.3
     - 0
     - +12.3
     - 45 edges, within the real tracks
     - 0
     - 46,189 placed
     - 8,291.7
   * - `r10 <r10_route9_signoff.rst>`_
     - 7d8c0ab
     - sign-off (route9), SIGNOFF PASS
     - +23.0 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 1 edge, within the real tracks
     - 0
     - 39,882 synthesized, 46,233 placed
     - 8,332.9
   * - `r11 <r11_release.rst>`_
     - 4509243 (release 1.0)
     - clean make signoff and release run, SIGNOFF PASS
     - +23.0 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 1 edge, within the real tracks
     - 0
     - 39,882 synthesized, 46,233 placed
     - 8,332.9
   * - `r12 <r12_eco1.rst>`_
     - 712cfaa (release 1.1 ECO)
     - ECO on release 1.0's final database, sign-off (eco1_try3)
     - +23.6 (sign-off)
     - 0
     - +11.0 (sign-off)
     - incremental route on release 1.0's
     - 0
     - 40,278 synthesized, 46,506 placed (273 added)
     - 8,366.8
   * - `r13 <r13_release11.rst>`_
     - 1dada68 (release 1.1)
     - clean make signoff of both releases and release run of 1.1, SIGNOFF PASS
     - +23.6 (sign-off)
     - 0
     - +11.0 (sign-off)
     - incremental route on release 1.0's
     - 0
     - 40,278 synthesized, 46,506 placed (273 added)
     - 8,366.8
   * - `r14 <r14_g1200_placement.rst>`_
     - 32f0026 to 408a347 (1,200 MHz grade, trials 1 to 6)
     - detailed placement (trials 1 and 2), timing ECO at 833.3 ps (trials 1
       to 6), sign-off of slack (trials 1, 4, 5 and 6)
     - +4.7 at placement (trial 1); -1.2 (sign-off, trial 6 before tuning)
     - 0
     - +3.6 (sign-off, trial 6 before tuning)
     - not read
     - not read
     - 40,637 to 40,648 synthesized
     - n/a
   * - `r16 <r16_g1200_signoff.rst>`_
     - 408a347 (1,200 MHz grade)
     - whole sign-off and own checks of the grade, every check passed but the
       record row, then the record run
     - +1.7 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 14 edges over the adjusted capacity, none short of tracks
     - 0
     - 40,637 synthesized, 47,357 placed
     - 8,358.2
   * - `r15 <r15_correlation.rst>`_
     - 1dada68 (release 1.1's layout)
     - correlation of the flow's setup timing with sign-off, SS, func
     - +23.6 (sign-off), +6.6 (router's extraction)
     - 0
     - not compared
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r17 <r17_release20.rst>`_
     - 17e573d (release 2.0)
     - clean build of the three releases, release run of the grade, SIGNOFF
       PASS
     - +1.7 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 14 edges over the adjusted capacity, none short of tracks
     - 0
     - 40,637 synthesized, 47,357 placed
     - 8,358.2
   * - `r18 <r18_g1200_clock_tree.rst>`_
     - 32be6f7 (layout B4, working build)
     - designed clock tree: trials at placement, layouts A to B4, sign-off
       of B4, every check passed but the power goal
     - +3.7 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 19 edges over the adjusted capacity, none short of tracks
     - 0
     - 40,637 synthesized, 47,243 placed
     - 8,493.4
   * - `r19 <r19_release21.rst>`_
     - 80bd8c4 (release 2.1)
     - clean build of the three releases, make signoff and release run of
       the grade; not signed off
     - +3.7 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 19 edges over the adjusted capacity, none short of tracks
     - 0
     - 40,637 synthesized, 47,243 placed
     - 8,493.4
   * - `r20 <r20_g1200_sram_clock_gates.rst>`_
     - b11e37b (layout D), f7204df (layout E), working build
     - SRAM clock gate ECO on release 2.1: before figures, power trial,
       layouts A to E, SIGNOFF PASS of D, timing checks of E
     - +3.9 (sign-off, E); +1.8 (sign-off, D)
     - 0
     - +9.3 (sign-off)
     - not rerun (release 2.1's route, ECO nets routed incrementally)
     - 0 (D)
     - 40,558 synthesized, 47,281 placed (D)
     - 8,501.9 (D)
   * - `r21 <r21_release22.rst>`_
     - 608dc1a (release 2.2; clean build of fc8edeb)
     - clean build of the four releases, make signoff, release run and
       record run of release 2.2, SIGNOFF PASS
     - +3.9 (sign-off)
     - 0
     - +9.3 (sign-off)
     - release 2.1's route, ECO nets routed incrementally
     - 0
     - 40,558 synthesized, 47,281 placed
     - 8,501.9
   * - `r22 <r22_g1200_spare_cells.rst>`_
     - 9977553, working build
     - spare cell ECO on release 2.2: trial of six modules, free sites and
       reach, attempts 1 to 4, SIGNOFF PASS of attempt 4 (release 2.3)
     - +4.6 (sign-off); -2.8 (sign-off, attempt 2)
     - 0
     - +9.3 (sign-off)
     - release 2.2's route, ECO nets routed incrementally, no new overflow
       warned
     - 0
     - 40,558 synthesized, 48,343 placed
     - 8,639.3
   * - `r23 <r23_release23.rst>`_
     - a4e62d7 (release 2.3; clean build of 9977553)
     - clean build of the five releases, make signoff, release run and
       record run of release 2.3, SIGNOFF PASS
     - +4.6 (sign-off)
     - 0
     - +9.3 (sign-off)
     - release 2.2's route, ECO nets routed incrementally
     - 0
     - 40,558 synthesized, 48,343 placed
     - 8,639.3
   * - `r24 <r24_g1200_correction_stall.rst>`_
     - cfbe58e (records of release 2.4)
     - trial, nine attempts and release 2.4's sign-off in the working
       build, SIGNOFF PASS
     - +7.0 (sign-off)
     - 0
     - +9.3 (sign-off)
     - release 2.3's route, the change's nets routed incrementally
     - 0
     - 40,693 synthesized, 48,343 placed
     - 8,639.3
   * - `r25 <r25_release24.rst>`_
     - af52932 (release 2.4; clean build of 1057ec9)
     - clean build of the six releases, make signoff and release run of
       release 2.4
     - +7.0 (sign-off)
     - 0
     - +9.3 (sign-off)
     - release 2.3's route, the change's nets routed incrementally
     - 0
     - 40,693 synthesized, 48,343 placed
     - 8,639.3
   * - `r26 <r26_port_faults.rst>`_
     - 73d8206 (records of releases 1.2 and 2.5)
     - release 1.2 and the grade's layouts A to C and a trial in the working
       build, both sign-offs SIGNOFF PASS
     - +16.6 / +4.7 (sign-off)
     - 0
     - +12.4 / +9.0 (sign-off)
     - 13 and 7 global-route edges over their adjusted capacity
     - 0
     - 40,265 and 40,426 synthesized; 47,392 and 48,522 placed
     - 8,412.6 / 8,601.3
   * - `r27 <r27_release25.rst>`_
     - fd62f74 (release; clean build of 73d8206)
     - clean build of both releases, make signoff and both release runs,
       SIGNOFF PASS
     - +16.6 / +4.7 (sign-off)
     - 0
     - +12.4 / +9.0 (sign-off)
     - as run r26
     - 0
     - as run r26
     - 8,412.6 / 8,601.3
