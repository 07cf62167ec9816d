=================================================================
r20: the grade's SRAM clocks gated by their enables (release 2.2)
=================================================================

Release 2.1 draws 76.18 mW at the workload against the grade's goal of
75.7 mW. Each of the three SRAM views charges its clock pin at every edge
whether or not ``ce_in`` is high, so the eleven macros draw about 35.5 mW
of clock-pin power at 1,200 MHz even when idle. Release 2.2 gates each
SRAM's clock by its own access enable, as a power ECO on release 2.1's
routed database. Everything here ran in the working build at 8 threads;
sign-off is ``signoff run``'s own reading, and "path groups" is
``make path-groups-final``, OpenSTA at SS on OpenROAD's extraction of the
final DEF.

Before: release 2.1's final database
====================================

Enable duty (``make sram-duty``, the four-state simulator on release 1.1's
RTL, 0.8333 ns, seed 1): the share of cycles with the wrapper's ``ce`` high,
over whole bench runs, stall cycles included. The patched RTL gives the same
counts. The last column is the clock-pin activity that sign-off's power
check derives from its own gate-level workload run (internal power over the
ungated 3.230 mW of each macro); sign-off's run draws another random program
than the four-state bench, so the two differ by up to 2 points.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Workload (15,856 cycles)
     - Backpressure (11,431 cycles)
     - Sign-off's workload activity
   * - seeds
     - 10.4%
     - 9.9%
     - 10.4%
   * - tile0, tile1 (one enable)
     - 20.6%
     - 22.4%
     - 20.6%
   * - tile2, tile3 (one enable)
     - 19.4%
     - 7.0%
     - 19.3%
   * - bank0
     - 19.5%
     - 19.9%
     - 20.6%
   * - bank1
     - 19.8%
     - 20.6%
     - 21.2%
   * - bank2
     - 16.1%
     - 18.4%
     - 14.4%
   * - bank3
     - 19.5%
     - 19.5%
     - 20.3%
   * - reorder0, reorder1
     - 6.5%
     - 2.6%
     - 6.7%

Sign-off's power check (release 2.1's ``--record`` sign-off on this build)
gives every SRAM 3.365 to 3.414 mW: 3.230 mW of internal power, the clock
pin's, 0.129 mW of leakage and 5 to 55 uW of switching power on its pins.

Each SRAM's ``ce_in`` setup slack at SS in mode func (path groups): seeds
110.7, tile0 83.8, tile1 67.9, tile2 218.1, tile3 216.3, bank0 244.4, bank1
258.4, bank2 289.8, bank3 276.3, reorder0 92.4 and reorder1 219.9 ps. The
XOR forward group (bank read data to bank write data) has +10.2 ps.

Trial with the gates in place
=============================

Layout B below (the gates in place and a repair over the whole design) was
read by sign-off's power check alone, ``--only power`` with its own
``--out``: 46.22 mW against release 2.1's 76.18 mW. The gated clock nets
carry the enables' activity in that reading (seeds' macro clock pin
2.47e8 toggles a second against 2.4e9 on the ungated net), so the reading
follows the gated clocks, and the saving is claimed. Per SRAM it read
0.348 (reorder) to 0.850 mW (bank1), each gate 2 to 6 uW.

Layouts
=======

Each layout is the ECO script (``eco/sram_clock_gate.tcl``) on release
2.1's final database, changed as the row says.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Layout
     - ECO
     - Result
   * - A
     - Each gate in its SRAM buffer's place, on the buffer's feed net
     - Rejected at the ECO: the gates' clock pins (5.75 fF for ICGx8DC
       against the buffer's 0.5 fF) loaded the taps, the port tap's slew
       reached 187 ps, reorder0's enable read -41 ps, and the reference
       register of the port budgets moved
   * - B
     - Each gate behind its SRAM's buffer, sized round by round to keep the
       SRAM's SS clock arrival within 2 ps of release 2.1's; repair of
       setup and hold over the whole design
     - The repair read the ingress hold with the session's own reference
       register and added 47 hold buffers, among them on ingress inputs;
       sign-off: setup -4.4 ps at ``s_axis_tdata[219]``, power 46.22 mW
   * - C
     - As B, with repair only on the nets into the macros and the gates,
       every other net and every start cell held
     - Sign-off's slack and frozen checks passed; the threshold swap of
       tile1's buffer, on the port tap, took the largest clock gate pin
       slew at SS from 183.6 to 188.6 ps and moved the port registers
       2.5 ps at FF
   * - D
     - As C, keeping the threshold of a buffer whose feed carries the
       ingress input registers' clock gate
     - SIGNOFF PASS (below); setup +1.8 ps at SS against release 2.1's
       +3.7 ps
   * - E
     - D, then release 2.1's ingress tuning stage with a setup aim of
       4.6 ps
     - Setup +3.9 ps at SS in sign-off's reading; the layout of release
       2.2

In D the gates are ICGx8DC SLVT for seeds, tile0, tile1, tile3, bank0,
bank2 and bank3, ICGx6p67DC SLVT for bank1, ICGx5 SLVT for reorder0, ICGx4
LVT for tile2 and ICGx3 LVT for reorder1. Six SRAM buffers (seeds, tile0,
tile3, bank1, bank2, bank3) went from LVT to SLVT, the same footprint and
place; no start cell was moved or removed, and sign-off's frozen check
passed against release 2.1's placement. No enable needed a threshold back,
the least at its gate being 39.3 ps (reorder0) in the ECO's reading. Each
SRAM's SS clock arrival against release 2.1's, in the ECO's last round:
seeds +6.1, tile0 +3.4, tile1 +9.1, tile2 -2.4, tile3 +3.5, bank0 +0.3,
bank1 +0.2, bank2 -1.6, bank3 -1.5, reorder0 +0.6 and reorder1 +3.8 ps.
The four label banks stay within 3 ps of release 2.1's.

Layout D's ingress setup
------------------------

Sign-off's worst setup on D was +1.8 ps at ``s_axis_tdata[80]``, against
+3.7 ps on release 2.1. The capture clock of the ingress registers comes
1.4 ps earlier: the port tap's net load fell from 24.68 to 24.27 fF, its
output slew from 163.1 to 160.3 ps, and the port tap and the ingress input
gate each got faster (0.6 and 0.8 ps). The tap's cells are release 2.1's;
the ECO rerouted the nets at the SRAM clock buffers, three of which hang on
the port tap, and the tap lost coupling to them. The reference register
that sign-off's constraints choose also changed (from
``u_ingress.ins_second_data[61]`` at 309.1 ps to
``u_sequencer.issue_word[8]`` at 309.6 ps), a further 0.5 ps.

Layout E: the tuning stage again
--------------------------------

The grade's ingress tuning stage (thresholds of the cells on the ingress
input paths, OpenSTA at SS, TT and FF on OpenROAD's extraction, each corner
in a session of its own) ran on D. On D it read the five worst ingress
inputs 0.72 to 0.82 ps above sign-off's reading, so its setup aim is
3.74 + 0.82 ps, rounded up to 4.6 ps; a first run at 3.7 ps chose 13 swaps
and read +3.8 ps, which would have left sign-off near +3.0 ps. At 4.6 ps it
chose 23 swaps of the same footprint on port buffers and hold cells, and
read:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst ingress setup
     - Worst ingress hold
   * - func SS
     - +4.6 ps
     - +16.7 ps
   * - func TT
     - +48.7 ps
     - +20.2 ps
   * - func FF
     - +74.5 ps
     - +17.2 ps

Sign-off's timing checks on E (``--only
slack,corners,electrical,frozen,clocks,equiv``) passed; its worst paths:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +3.9 ps, ``s_axis_tdata[173]``
     - +16.0 ps, ``s_axis_tdata[79]``
   * - func TT
     - +49.7 ps, ``s_axis_tdata[118]``
     - +15.0 ps, scan input of ``beat_data[150]``
   * - func FF
     - +73.8 ps, ``s_axis_tdata[118]``
     - +9.3 ps, scan input of ``beat_data[150]``
   * - shift SS / TT / FF
     - +3,596.3 / +3,720.0 / +3,779.4 ps
     - +18.4 / +15.0 / +9.3 ps

Sign-off of layout D
====================

``signoff run signoff/gce_engine_1200_eco1.toml --record``, before the own
power goal was added to the configuration: SIGNOFF PASS, 30 passed (not
applicable: antenna, rebuilt, levels, record), in 40 minutes beside release
2.1's ``--record`` sign-off. Gate-level runs 24 of 24, planted faults 11 of
11, mutants 2 of 2, equivalence 6 of 6, LVS 7 of 7, DRC 3 of 3. Figures:
power 46.21 mW, setup +1.8 ps, hold +9.3 ps, drop 1.44% on VDD and 1.16%
on VSS. The excerpt is in ``r20_signoff_excerpt.txt``.

.. list-table:: Sign-off's power split at the workload (mW)
   :header-rows: 1

   * - Group
     - Release 2.1 (this build)
     - Layout D
   * - Clock network
     - 2.41
     - 2.34
   * - Sequential
     - 4.86
     - 4.85
   * - Combinational
     - 5.67
     - 5.60
   * - Macro: SRAM Liberty power
     - 37.24
     - 7.43
   * - Macro: memory table (fixed)
     - 26.0
     - 26.0
   * - Total (leakage within)
     - 76.18 (1.44)
     - 46.21 (1.44)

.. list-table:: Each SRAM's sign-off power (mW)
   :header-rows: 1

   * - SRAM
     - Release 2.1
     - Layout D
     - Its gate
   * - seeds
     - 3.374
     - 0.468
     - 3.7 uW
   * - tile0 / tile1
     - 3.378 / 3.382
     - 0.809 / 0.811
     - 5.7 / 5.8 uW
   * - tile2 / tile3
     - 3.365 / 3.368
     - 0.758 / 0.761
     - 3.9 / 5.5 uW
   * - bank0 / bank1
     - 3.411 / 3.408
     - 0.833 / 0.850
     - 5.9 / 5.7 uW
   * - bank2 / bank3
     - 3.396 / 3.414
     - 0.618 / 0.825
     - 4.4 / 5.6 uW
   * - reorder0 / reorder1
     - 3.369 / 3.373
     - 0.348 / 0.349
     - 2.0 / 1.7 uW

Every figure that rests on the SRAM views' clock-pin power is an estimate:
a compiled memory that gates its own clock when disabled would save less.

Clock report and own checks on layout E
=======================================

``make g1200-eco1-checks``: scan shift, reset, feed points, SLVT share
(1.04%), GDS layers, views (LEF, both timing models within 2.0 ps of the
routed design, netlist, GDS) and grid tracks passed. The clock report is
OPEN on the same five pending rows as release 2.1's; its figures are D's,
since the tuning stage changes no clock cell:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run r18)
     - Release 2.2 (layout E)
   * - Mean insertion delay, SS / FF
     - 309.2 / 196.8 ps
     - 309.1 / 196.7 ps
   * - Skew, SS / FF
     - 73.7 / 59.4 ps
     - 68.8 / 55.1 ps
   * - Port registers from the mean, SS / FF
     - +12.0 to +20.8 / -14.6 to -9.8 ps
     - +10.4 to +19.4 / -15.4 to -10.6 ps
   * - Largest clock pin slew at SS, register or SRAM / clock gate
     - 120.4 / 183.6 ps
     - 82.0 / 180.4 ps
   * - Hold buffers
     - 1,416
     - 1,441

.. list-table:: Each SRAM's clock ahead of its driving registers' mean (ps)
   :header-rows: 1

   * - SRAM
     - SS
     - FF
   * - seeds
     - 37.0
     - 7.9
   * - tile0 / tile1
     - 34.6 / 37.1
     - 24.1 / 44.3
   * - tile2 / tile3
     - 46.6 / 31.9
     - 35.9 / 21.2
   * - bank0 / bank1
     - 46.2 / 36.1
     - 57.0 / 19.9
   * - bank2 / bank3
     - 39.2 / 39.2
     - 21.8 / 21.7
   * - reorder0 / reorder1
     - 44.9 / 43.4
     - 56.2 / 34.9

Every SRAM's clock is 31.9 to 46.6 ps ahead at SS, within 30 to 55 ps
(release 2.1: 35.4 to 48.8 ps).

Path groups on layout E
=======================

``make g1200-eco1-paths``: ingress inputs +4.6 ps, ``m_axis_tready``
+8.0 ps, XOR forward +8.6 ps (release 2.1: +10.2 ps, from bank3's read data
into bank0), hash loop +16.7 ps, issue +69.3 ps. Each SRAM's enable:

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``ce_in`` before
     - ``ce_in`` after
     - Gate
     - Enable at the gate
   * - seeds
     - 110.7
     - 107.8
     - ICGx8DC SLVT
     - 69.9
   * - tile0
     - 83.8
     - 107.5
     - ICGx8DC SLVT
     - 69.2
   * - tile1
     - 67.9
     - 99.3
     - ICGx8DC SLVT
     - 57.6
   * - tile2
     - 218.1
     - 208.2
     - ICGx4 LVT
     - 149.2
   * - tile3
     - 216.3
     - 209.7
     - ICGx8DC SLVT
     - 172.7
   * - bank0
     - 244.4
     - 236.0
     - ICGx8DC SLVT
     - 190.9
   * - bank1
     - 258.4
     - 258.8
     - ICGx6p67DC SLVT
     - 217.8
   * - bank2
     - 289.8
     - 286.2
     - ICGx8DC SLVT
     - 246.8
   * - bank3
     - 276.3
     - 269.8
     - ICGx8DC SLVT
     - 230.6
   * - reorder0
     - 92.4
     - 84.3
     - ICGx5 SLVT
     - 57.4
   * - reorder1
     - 219.9
     - 214.4
     - ICGx3 LVT
     - 151.1

All figures in ps at SS, mode func.
