=====================================================
r18: the grade's designed clock tree (release 2.1)
=====================================================

Release 2.0 closed its ingress inputs with +1.7 ps of setup at SS and +3.6 ps
of hold at FF. Release 2.1 lays the grade out again on a clock tree designed
for the ingress window, with the hold margins of release 1.0's flow, so that
every endpoint keeps 8 ps of hold in sign-off's reading. The placement is
release 2.0's (``3_place.odb``, unchanged); every trial below starts from it.

Before: release 2.0's tree
==========================

``make GRADE=1200 clock-report`` on release 2.0's final database with its
extracted views (the router's extraction), each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean insertion delay (range)
     - 370.0 ps (348.6 to 394.5)
     - 212.4 ps (198.9 to 231.5)
   * - Skew of late arrivals
     - 46.0 ps
     - 32.6 ps
   * - Buffers, clock gates from the mux to a register
     - 5 to 6, 0 to 1
     - 5 to 6, 0 to 1
   * - Ingress and ``s_axis_tready`` registers, offset from the mean
     - -4.9 to +4.2 ps (mean -0.3)
     - -4.6 to +5.5 ps (mean +0.7)
   * - SRAM clock ahead of its driving registers' mean
     - 30.5 to 52.3 ps
     - 14.0 to 29.0 ps

By unit at SS the means were 363.1 (reorder) to 380.1 ps (sequencer), every
unit 5 to 6 buffers from the mux. Ahead of the mux sit the clock port, the
port's buffer and a wire of about 95 um from the south pin to the mux at the
middle of the core: 88 ps at SS on the ingress register's clock path.

No clock gate sits behind another. 12,619 of the 13,366 clock pins are behind
one clock gate and the rest behind none; the ingress registers' extra depth
that run r14 reported is tree depth, two buffers below their gate where the
tree builder put the gate two levels down. No RTL change is called for.

With the specification's aims set, the clock report fails on this layout:
the mean at SS (370.0 over 260) and at FF (212.4 over 165), and 119 port
registers after the mean at FF.

Trials at placement
===================

Each trial builds a tree on the placed database and times it with placement
estimates (the trial script runs the tree, the SRAM taps and a legalization,
then ``clock-report`` at SS and FF). Run A below shows these estimates within
1 ps of the router's extraction of the routed layout for the means.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 10 12 24

   * - Trial
     - Tree
     - Mean SS
     - Mean FF
     - Skew SS / FF
     - Port registers, SS / FF
   * - t0
     - release 2.0's builder settings (BUFx4 to BUFx12, skew bound 25 ps)
     - 377.1
     - 220.2
     - 43.6 / 34.1
     - -9.5 to +11.4 / -10.3 to +4.4
   * - t1
     - the builder with BUFx16f and BUFx24 too
     - 489.5
     - 272.0
     - 24.0 / 19.3
     - -5.8 to +7.7 / -4.0 to +8.8
   * - t3
     - the builder with clusters of 40 and a 55 ps slew aim
     - 370.7
     - 213.2
     - 55.3 / 32.2
     - -3.4 to +1.7 / -0.4 to +8.0
   * - a1
     - own trunk and six taps, the builder's clusters under the taps and
       the clock gates
     - 494.3
     - 293.2
     - 233.7 / 160.1
     - -108.8 to +4.4 / -60.3 to +7.5
   * - a3
     - the same with four taps
     - 361.2
     - 225.1
     - 258.4 / 161.4
     - -144.5 to -29.4 / -87.3 to -19.0
   * - b4
     - every level by script: trunk, eight taps, gates or middle buffers,
       clusters of 24
     - 345.8
     - 215.2
     - 95.7 / 66.5
     - -24.6 to -2.2 / -19.8 to -0.9
   * - c2
     - b4 with the mux in SLVT, gates sized by their clusters, at most
       eight clusters a gate, trunk priced on M6 and M7
     - 318.7
     - 206.2
     - 72.1 / 54.7
     - -6.0 to +17.4 / -4.6 to +16.6
   * - d2
     - c2 with four trunk buffers and twelve taps
     - 315.1
     - 197.6
     - 82.9 / 62.8
     - -12.0 to +8.0 / -9.5 to +9.4
   * - e2
     - c2 with clock gates of ICGx5 at most
     - 314.4
     - 195.7
     - 101.4 / 67.3
     - -13.8 to +10.2 / -7.3 to +5.7
   * - f1
     - c2 with taps and gates sized to even their output arrivals
     - 325.3
     - 205.6
     - 78.0 / 56.7
     - +0.8 to +20.6 / -1.9 to +16.8
   * - g5
     - c2 with a port tap on the trunk, sized by the script's own timing
     - 323.3
     - 210.0
     - 77.9 / 56.5
     - -13.5 to +7.1 / -12.5 to +9.0
   * - p_BUFx2
     - c2 with a BUFx2 port tap beside the mux, a branch buffer for each of
       the two groups of ingress registers, clusters of 16
     - 322.2
     - 207.5
     - 73.4 / 53.8
     - +8.7 to +13.1 / -24.8 to -15.7
   * - p_BUFx24
     - the same with a BUFx24 port tap
     - 328.1
     - 211.0
     - 108.6 / 78.4
     - -69.6 to -40.8 / -51.3 to -37.4
   * - s_BUFx4
     - BUFx2 port tap, BUFx4 branches, free port registers on their own
       branch
     - 322.8
     - 207.7
     - 83.9 / 59.9
     - -14.7 to +47.8 / -33.3 to -1.4
   * - s_BUFx6f
     - the same with BUFx6f branches
     - 322.3
     - 207.5
     - 73.5 / 66.0
     - -24.8 to +23.6 / -39.2 to -13.9
   * - u0
     - s_BUFx6f with an HB4xp67 SLVT middle cell for the two free port
       registers (the committed tree)
     - 322.3
     - 207.5
     - 73.5 / 53.8
     - +10.7 to +22.9 / -18.7 to -14.3

Mean insertion is in ps, port registers are the ingress and
``s_axis_tready`` registers' offsets from the mean. Repairing the built trees
with the router's own tree repair (e4 to e6) changed no cell.

What the trials showed:

- The builder balances gated branches against free ones by slowing the
  fast ones: larger buffers made the tree later (t1), not earlier.
- Taps with the builder's clusters below them leave each clock gate's branch
  unbalanced against the rest (a1 to a3), as the kit notes warn.
- Built level by level, the tree gains 50 ps at SS and little at FF (c2):
  the mux, the port buffer and the wire from the south pin take 95 to
  120 ps at SS before the trunk, and the trunk and tap wires run up to
  100 um across a core whose middle is held by macros. Wire delay does not
  fall from SS to FF, so FF gains 6 ps where SS gains 51.
- Neither more trunk buffers and taps (d2), smaller gates (e2) nor sizing
  for balance (f1) reached the aims of 260 ps at SS and 165 ps at FF, or the
  skew of release 2.0.
- A port tap sized by the script's own timing (g1 to g5) missed its aim after
  legalization, by up to 10 ps, so the committed tree fixes its cells.
- A small port tap driving the long wire to the west edge puts the port
  registers after the mean at SS and before it at FF (p_BUFx2, u0): a weak
  cell's delay falls more from SS to FF than the trunk's. That is the window
  the ingress inputs need: each ps after the mean at SS is setup, each ps
  before it at FF is hold.

Layouts
=======

Each layout runs from the tree through routing, the timing ECO and the
tuning stage (``make GRADE=1200 views place-defs``).

A (trial c2) and A2 (the same, nets renamed)
  Final database, the router's extraction: 318.1 / 207.4 ps mean, skew 76.0 /
  57.2 ps, port registers -8.9 to +15.7 ps at SS and -5.8 to +14.1 ps at FF.
  Run A named each new net after its buffer. A netlist keeps instances and
  nets in one name space, so the netlist reader dropped 544 clock nets'
  parasitics; sign-off's ``rtl``, ``equiv``, ``power`` and ``parasitics``
  checks stopped on it. A2 names each net ``NAME_net``. After A2's timing
  ECO and two tuning rounds, sign-off's reading of the ingress was -6.1 ps
  of setup at SS and -10.0 ps of hold at FF: the tree is shorter, but the
  ingress registers' clusters spread along 110 um of the west edge, and
  their clocks came out up to 15 ps after the mean at FF.

B (trial s_BUFx5 with the HB4xp67 SLVT middle cell)
  After the tree: setup +1.8 ps, hold +10.0 ps (the flow's reading). In
  sign-off's reading after tuning, 164 ingress endpoints had under 8 ps of
  hold at SS, the worst -4.5 ps, while their setup at SS kept 26 to 50 ps.
  The port registers were 29 to 35 ps after the mean at SS, so hold at SS
  bound, which the tuning stage did not yet read. The tuning stage now reads
  setup and hold at all three corners.

B2 and B3 (trial u0, the committed tree)
  BUFx6f branches. After the tree: setup +1.1 ps, hold +10.2 ps (the flow's
  reading). B2's tuning left one scan input at 7.7 ps of hold at FF, after
  the stage gave that register a slower flop; the stage now takes the lesser
  of a register's data and scan hold. B3 is B2 tuned again.

B3's tuning stage (B4's gave the same but the ingress hold at SS, +13.2 ps,
and at FF, +19.2 ps), OpenSTA on OpenROAD's extraction, each corner in a
session of its own, mode func, after its rounds:

.. list-table::
   :header-rows: 1

   * - Reading
     - SS
     - TT
     - FF
   * - Ingress registers' worst setup
     - +1.8 ps
     - +51.8 ps
     - +78.3 ps
   * - Ingress registers' worst hold
     - +16.3 ps
     - +20.9 ps
     - +16.6 ps
   * - Every endpoint's worst hold
     - +16.3 ps
     - +15.1 ps
     - +9.3 ps

B4 (the same tree and route, the ECO with power recovery)
  Layout B3 signed off on every check but the power goal: 76.8 mW against
  75.7 mW, with 6,807 SLVT cells (14.4%) where release 2.0 had 1,913. The
  router's own power recovery (``repair_timing -recover_power``) at a 10 ps
  setup margin changed no cell. The timing ECO now gives thresholds back
  itself (``flow/eco_recover_vt.tcl``): on B3's routed design 6,357 of
  6,397 SLVT cells became LVT and then 7,989 of 10,173 LVT cells RVT, each
  where the worst setup path through it kept 10 ps, with the router's worst
  setup and hold unchanged. B4 is release 2.1's layout.

Sign-off of layout B4
=====================

``signoff run signoff/gce_engine_1200.toml`` on layout B4 (the working
build, before the power row was added to ``tb/pending``): SIGNOFF FAIL, 30
passed, failed only the goal ``power_mw``; faults 11 of 11 (the rest are
planted only at a release) and record 24 of 24. With the power row, the
same figures read SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func
     - +3.7 ps (``s_axis_tdata[80]``)
     - +49.7 ps
     - +76.2 ps
   * - Hold, func
     - +15.2 ps (``s_axis_tdata[79]``)
     - +15.0 ps
     - +9.3 ps (scan input of ``beat_data[150]``)
   * - Setup, shift
     - +3.60 ns
     - +3.72 ns
     - +3.78 ns
   * - Hold, shift
     - +17.6 ps
     - +15.0 ps
     - +9.3 ps
   * - Port registers' spread from the mean (sign-off's clocks check)
     - 22.0 ps
     - 17.0 ps
     - 16.8 ps

- ``hold_slack_ns`` 0.0093 against at least 0.008: met. ``power_mw``
  76.18 against at most 75.7: missed, now in ``tb/pending``.
- Power 76.18 mW: clock 2.41, sequential 4.86, combinational 5.67, macro
  63.24 (37.24 of the SRAMs' own Liberty power, 26.0 of the memory table);
  leakage 1.44 within these. Release 2.0: 2.14, 4.85, 5.42, 63.24.
- Drop: VDD 2.52% (17.6 mV), VSS 2.09% (14.6 mV).
- Clock slew at register pins at TT: 42.4 ps (limit 60).
- Placed cells 47,243, of which 1,416 hold cells; SLVT 468 (0.99%).

Set beside the tuning stage's readings (OpenSTA on OpenROAD's extraction,
one corner a session, B4): ingress setup at SS +1.76 ps against sign-off's
+3.7 ps, the worst hold at FF +9.27 ps against +9.3 ps, ingress hold at SS
+13.2 ps against +15.2 ps. The stage read within 2 ps of sign-off, below it
on each or level with it.

Global routing
==============

Release 2.0's global route ended with 13 gcell edges over the adjusted
capacity (ten horizontal, three vertical) and B3's with 19, all horizontal.
None is short of real tracks, and detailed routing ends with no violation.
They lie in the sequencer band, x 120 to 162 um and y 52 to 72 um, between
the reorder SRAMs below and the label banks above, where all traffic between
the west and the east half of the die runs, and at two single edges beside
the SRAMs (120, 12 and 71, 47 um). The edges are over the capacity that the
global router keeps back on M2 to M4 (a quarter) for the detailed router.
Clearing them needs fewer wires through the band or a lower adjustment,
which route8 found only hides the demand; neither was tried for release 2.1.

The excerpt of layout B4's sign-off report is in ``r18_signoff_excerpt.txt``.
