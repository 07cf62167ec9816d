=======================================================
r22: spare cell modules in the grade (release 2.3)
=======================================================

Release 2.2 holds no spare cell. Release 2.3 adds 48 spare modules of 17
cells and 2 ties to release 2.2's final database as an ECO (``eco/``), so
that a later change can be made in metal alone. Everything here ran in the
working build at 8 threads on release 2.2's final database (``power``
variant); sign-off is ``signoff run``'s own reading, each run with its own
``--out``. "The ECO's reading" is the ECO session's own extraction and
timing, which reads below sign-off's.

Trial
=====

A trial plan kept one module of each of six units (``G1200_ECO2_ONLY=6``,
variant ``spare_trial``), clocked and stitched by the plan's rules as first
written: the nearest ungated leaf within 15 um, else the input net of the
nearest clock gate, else (an addition for the trial) the nearest gated
leaf. Two modules took clock gate input nets (``clock_tap_0_net``,
``clock_tap_6_net``), one an ungated leaf and three gated leaves. Sign-off's
logic and timing groups on it (``--only structure,equiv,rtl,crossings,
frozen,constrained,clocks,slack,power,ir,placement,routing``):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it showed of the spares
   * - structure
     - PASS, 6 of 6
     - open gate outputs, the tied inputs and the unloaded TIEHI need no
       ``[[allow]]`` entry
   * - crossings, constrained, frozen
     - PASS
     - spare registers on the tree and in the chains raise nothing; the
       frozen placement holds with no exception
   * - equiv
     - ERROR
     - "3 of 13372 registers' next states are undecided": the second
       register of each module on a gated leaf; the registers on ungated
       nets were decided
   * - rtl
     - PASS
     - the same three rest on 20,000 random cycles, not on the proof
   * - clocks
     - FAIL
     - slew 79.4 ps at TT (limit 60) at ``spare_reorder_00_sdfh0/CLK`` on
       ``clock_tap_6_net``; 4 pins over, the two modules on clock gate
       input nets
   * - slack
     - PASS
     - setup func SS +4.7 ps (``s_axis_tdata[173]``), hold func FF +9.3 ps
   * - power, ir
     - PASS
     - 46.23 mW against release 2.2's 46.21; drop 1.44%

So sign-off takes correct spare modules with no entry in the configuration,
and the two failures are the trial's own choices, not the command's: a
register behind a clock gate, whose next state holds its own value while
the gate is closed, cannot be proved constant, and the clock gates' input
nets are the trunk's taps, whose pins already read 53 to 89 ps at TT on four
of the eight taps. No ``tool:`` row is needed. The plan's rules were changed
accordingly (below): registers only on ungated nets, and only where the
pins of that net read at most 56 ps at TT in release 2.2.

With the trial's stubs and links in place the ingress and s_axis_tready
registers' offsets from the mean arrival were, by ``make clock-report``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 2.2
     - Trial
   * - FF
     - -15.4 to -10.6 ps
     - -15.4 to -10.5 ps
   * - SS
     - +10.4 to +19.4 ps
     - +10.5 to +19.5 ps

Free sites and reach
====================

Free area on release 2.2's final DEF (rows less logic cells and taps; fill
and decap count as free), by 5 um tiles named after the unit with most cells
in them, and in the SRAM channels (``free_sites.py``, a scratch script not
kept in the repository):

.. list-table::
   :header-rows: 1

   * - Region
     - Free, um2
     - Of the region
   * - expander / sequencer / ingress
     - 2371 / 2478 / 2223
     - 54% / 63% / 57%
   * - hash / egress / reorder
     - 1388 / 1326 / 674
     - 46% / 53% / 59%
   * - bank0 to bank1 channel, 20 by 84 um
     - 1600
     - 97%
   * - bank2 to bank3 channel, 20 by 84 um
     - 1657
     - 98%
   * - reorder0 to reorder1 channel, 20 by 47 um
     - 625
     - 70%

A module is 2.6 um2 of cells, 125 um2 for 48, so free sites are not what
binds. The clock is. Of the 13,366 register clock pins, 12,630 are behind a
clock gate, and the ungated nets below the clock mux are 30 leaves in three
zones of the die, 6 nets above them and the 8 taps. Of the logic's 2 um
bins, 85 lie farther than 40 um (the 25 um reach plus the 15 um stub) from
every ungated net whatever its slew, and 125 farther than 38 um from one
whose pins read at most 56 ps at TT (the plan's log). The farthest, at
(2, 2) um, is 69 um away. The reach of S1, the stub of S4 and an ungated
clock cannot all hold there; the plan keeps the reach and the ungated clock
and lets the stub run long.

A cover of every logic bin within 23 um, 2 um short of the report's limit
for the legalizer, needs 46 centres; 37 of them have a clock net within
15 um. The other two modules go where the cells lie farthest from a centre.

Attempts
========

Every attempt below is the same 48 modules at the same places, with every
start cell locked and the modules legalized into free sites; they differ in
the clock and the link that each module takes.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Clock and link rules
     - Result
   * - 1 (the trial)
     - the plan's rules as written, gated leaves as a last resort
     - equiv ERROR and clocks FAIL, above
   * - 2
     - ungated nets only, pins at most 56 ps at TT, the trunk and the port
       tap kept out; chains matched three modules each by distance to
       their links, a link beyond 8 um counting five times its distance,
       sources only where their paths keep 25 ps of setup
     - the ECO's reading -8.4 ps; sign-off setup func SS -2.8 ps, 2 of
       28,511 endpoints (``u_reorder.label_bank`` to bank0's ``wd_in``);
       every other check passed, gatesim 24 of 24, drc and lvs among them;
       every own check passed
   * - 3
     - as 2, and no stub on a net with a register below it that has less
       than 8 ps of setup or hold at SS and FF, leaves taking two modules
       where none is left
     - the ECO's reading -26.3 ps: the shared leaves' long stubs moved
       their registers more than the kept-out critical ones had
   * - 4 (release 2.3)
     - as 2, then threshold swaps in place on each path short of 2.0 ps in
       the ECO's reading (74 cells), and the ingress tuning stage at
       release 2.2's aim of 4.6 ps (32 cells)
     - below

Attempt 2's first sign-off showed why the stubs cost setup: the bank0 write
path starts at registers on leaves below ``clock_middle_5_net``, which two
modules loaded, and it had 3.7 to 4.1 ps in release 2.2. Its ingress input
setup went from +3.9 to +2.3 ps at SS.

Release 2.3's layout
====================

The plan (``make g1200-eco2-plan``, ``build/g1200_eco2/spare/plan.log``):

- Modules by unit, against the shares of the plan: ingress 11 (13.5),
  expander 8 (8.0), hash 5 (7.1), sequencer 12 (11.7), reorder 3 (2.3),
  label_store 2 (1.2, at least two), egress 7 (4.2). The cover decides
  where modules go; the units are given to the centres as near the shares
  as the cells around each allow.
- Clocks: 36 modules on ungated leaves, 12 on the nets above them
  (``clock_middle_*``, ``clock_tap_3_net``, ``clock_tap_7_net``). Ten leaves
  take two modules, where no other net was left. 17 stubs are longer than
  15 um, the longest 55.1 um (``spare_ingress_10``).
- Scan: three modules a chain; 41 of the 48 links have flops on another
  clock net than the module's, because the chains were stitched by place
  and a module's own leaf reaches only its own chain. No link is on the
  port tap or a synchronizer.

The ECO (``make g1200-eco2``) added the 912 cells and legalized them into
free sites, moving no start cell; the hold repair on the new scan nets
inserted 150 buffers; 74 cells took a faster threshold in place for setup
(the ECO's reading, -8.2 ps after routing, +2.3 ps after the swaps); the
ingress tuning stage swapped 32 more, at release 2.2's aim (its reading at
SS, +2.4 to +4.6 ps of setup, hold at least +11.3 ps). The incremental
global route warned of no edge that it overflowed and could not mend.

Sign-off of release 2.3 in the working build, a ``--record`` run (its own
``--out``): SIGNOFF PASS, 30 passed (antenna, rebuilt, levels and record
not applicable), 11 goals among them the own power goal of 46.71 mW, 11
planted faults, gate-level runs 24 of 24. It wrote release 2.3's rows of
``runs/signoff.csv``; the excerpt is ``r22_record_excerpt.txt``, the
trial's ``r22_trial_excerpt.txt`` and attempt 2's ``r22_attempt2_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run r21)
     - Release 2.3 (this run)
   * - Setup, mode func, SS / TT / FF
     - +3.9 / +49.7 / +73.8 ps
     - +4.6 / +52.3 / +76.5 ps
   * - Hold, mode func, SS / TT / FF
     - +16.0 / +15.0 / +9.3 ps
     - +11.4 / +15.0 / +9.3 ps
   * - Setup and hold, mode shift, SS / TT / FF
     - +3.60 / +3.72 / +3.78 ns; +18.4 / +15.0 / +9.3 ps
     - +3.60 / +3.72 / +3.78 ns; +13.8 / +15.0 / +9.3 ps
   * - Worst ingress input at SS, setup / hold
     - +3.9 ps / +16.0 ps
     - +4.6 ps (``s_axis_tdata[121]``) / +11.4 ps (``s_axis_tdata[86]``)
   * - Power at the workload
     - 46.21 mW (clock 2.34, sequential 4.85, combinational 5.60, macro
       33.43)
     - 46.47 mW (clock 2.45, sequential 4.99, combinational 5.60, macro
       33.43), leakage 1.45 mW within it
   * - Current a rail at 0.7 V
     - 66.0 mA
     - 66.4 mA
   * - Drop, VDD / VSS
     - 1.44% / 1.16%
     - 1.44% / 1.16% (1.4407% / 1.1649%)
   * - Mean insertion delay, SS / FF (clock report)
     - 309.1 / 196.7 ps
     - 310.1 / 197.4 ps
   * - Skew, SS / FF
     - 68.8 / 55.1 ps
     - 68.9 / 55.2 ps
   * - Ingress and s_axis_tready registers from the mean, SS / FF
     - +10.4 to +19.4 / -15.4 to -10.6 ps
     - +10.2 to +19.2 / -15.6 to -10.8 ps
   * - SRAM advance at SS
     - 31.9 to 46.6 ps
     - 32.1 to 48.7 ps
   * - Largest clock pin slew at TT (sign-off), at SS (clock report)
     - 42.4 ps; 82.0 ps, clock gates 180.4 ps
     - 58.3 ps (``spare_egress_06_sdfh0/CLK``, limit 60); 82.0 ps, clock
       gates 182.0 ps
   * - Placed cells, hold cells, SLVT share
     - 47,281, 1,441, 1.04%
     - 48,343, 1,591, 1.13%
   * - Scan chains (scan-shift simulation)
     - 835 and 834 flops, non-inverting
     - 841 (chains 0 to 10) and 840 flops, non-inverting, all 16 passed

The frozen check found no change to placement, pins, pin order or
outline; 99 start cells changed master in place (the threshold swaps),
which the check allows without an exception. Every own check passed on the
layout (``make g1200-eco2-checks``): spare report, scan-shift and reset
simulations, feed points, clock report with release 2.2's three pending
aims, SLVT share, GDS layers, views and grid tracks.

The spare report (``make spare-report-eco2``) on the final DEF and netlist:

- 48 modules, 912 cells, every module complete, no spare output loaded,
  every input on its own tie cell, every register clocked and in its chain.
- By unit (modules, logic cells a module): ingress 11 (815), expander 8
  (1,325), hash 5 (1,876), sequencer 12 (647), reorder 3 (1,028),
  label_store 2 (784), egress 7 (802).
- Largest distance from a logic cell to a module's centre: 24.6 um
  (limit 25), from ``_42962_`` at (187.2, 161.6) um, at the top of the
  bank2 to bank3 channel, to ``spare_sequencer_00``. By unit the largest is
  23.4 to 24.6 um.
- Its clock stub estimate, to the nearest other cell on the module's clock
  net, reads longer than the plan's, which measures to the net's routed
  wire.

Worst hold on the 144 new scan inputs (the modules' SI and the links' SI),
OpenSTA on the flow's extraction of the final layout: 34.2 ps at SS,
19.9 ps at TT, 10.9 ps at FF (``spare_ingress_03_sdfh1/SI``), the same in
both modes. The hold repair on the new scan nets inserted 150 buffers.

Not run or left
===============

- The clock stub aim of 15 um holds for 31 of 48 modules; the rest have no
  ungated net within reach (above). The figures are the plan's, measured
  from the module's centre to the net's routed wire on release 2.2.
- S5's rule that a link's flops share the module's clock holds for 7 links;
  the other 41 rely on the hold repair of the new scan nets.
- The shares by unit are missed where the cover puts more modules (egress 7
  for 4.2) or fewer (ingress 11 for 13.5).
