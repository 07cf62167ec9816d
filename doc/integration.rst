=================
Integration notes
=================

``gce_engine`` is a hard block of 232.848 by 167.67 um that holds one
garbling engine with its 11 SRAMs, built on ASAP7 with M1 to M7 only. The
MPC offload ASIC places 16 copies. The figures below come from run route9,
the layout that ``make`` builds from this checkout. Its whole sign-off
passed (``SIGNOFF PASS``), and so did the project's own checks on it: the
scan shift and reset simulations, the clock report, and the floorplan, feed
point, threshold voltage, layer, view and grid track checks.

Release 1.1 is a functional ECO on that layout (run r12). It keeps the die,
pins, grid, macros and placement, adds 273 cells, and passes the same checks
with the same drop. Where a figure of release 1.1 differs, it is given
beside release 1.0's.

Placing the block
=================

The abstract (``gce_engine.lef``) is a block of class BLOCK with its origin
at the lower-left corner of the die. It has shapes on M1 to M7 and nothing
above. The ingress pins lie on the west edge and the egress pins on the east
edge, both on M4, and the clock, reset and test pins on the south edge on
M5. The supply pins are the block's M7 straps, north to south over the whole
core, 28 of VDD and 29 of VSS.

The block needs no halo of its own. Its core stands 2.052 um inside the
outline on the east and west and 2.16 um on the north and south, and that
ring holds only the pins. Keep the chip's rows 2 um from the outline, as
the block keeps its own rows from each of its SRAMs.

The chip feeds VDD and VSS on M7 at points on a 40 um lattice, and the block
was analysed with VDD at (10 + 40i, 10 + 40j) um and VSS at
(30 + 40i, 30 + 40j) um in its own frame, 24 points of each net. You must
place the block so that exactly these points land on it. Each then lies on
an M7 strap of its net. A chip VDD feed point must stand at the offset below
from the placed block's lower-left corner, modulo 40 um in each direction,
and the VSS points then fall where the lattice puts them.

.. list-table::
   :header-rows: 1

   * - Orientation
     - VDD feed point from the placed lower-left corner, modulo 40 um
   * - R0
     - (10, 10) um
   * - MY
     - (22.848, 10) um
   * - MX
     - (10, 37.67) um
   * - R180
     - (22.848, 37.67) um

The block cannot be rotated by 90 degrees, because its straps and its
supply analysis assume north-south M7.

The pins lie on the kit's tracks counted from the block's lower-left corner,
M4 pins at y = 0.012 + 0.048k um and M5 pins at x = 0.012 + 0.048k um. If
the chip counts its tracks and its feed lattice from one origin in the same
way, R0 meets both at origins (120i, 120j) um, since 40 um is not a multiple
of 0.048 um and 120 um is. A mirrored block still puts every feed point on
its strap, but its M4 pins (MX) or M5 pins (MY) then fall 8 nm off the
chip's tracks. Use R0 unless the chip shifts its track grid at the block.

Power
=====

At the testbench's sustained workload release 1.1 draws 70.3 mW at the
typical corner in sign-off's power figures (run r13): 1.9 mW in the clock
tree, 4.3 mW in the registers, 4.9 mW in the other cells, and 59.2 mW in the
SRAMs. The SRAMs' figure is their own Liberty power at the workload, 33.2 mW,
plus the memory-table power that the specification adds for them (3 mW for
each label bank and 2 mW for each other SRAM, 26 mW in all). Leakage, 1.5 mW,
is counted within these groups; 1.4 mW of it is the SRAMs'. The cells
therefore draw 11.1 mW and the SRAMs 59.2 mW, and the grid carries 70.3 mW,
100.4 mA on each rail at 0.7 V.
That is 4.2 mA for each of the 24 feed points of a net on average. The
largest are 6.4 mA on VDD at (50, 50) um and 7.9 mA on VSS at (30, 70) um,
beside the tile buffers, from sign-off's current map.

The specification allows 3% of static drop on each rail, and the chip's and
the block's drops add. Sign-off measured the block's part from ideal sources
at the feed points to the worst pin.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop (route9)
     - Worst pin
     - Left to the chip
   * - VDD
     - 2.34% (16.3 mV)
     - Tile buffer 1, (26.40, 64.80) um
     - 0.66% (4.7 mV)
   * - VSS
     - 1.93% (13.5 mV)
     - Tile buffer 2, (63.12, 40.66) um
     - 1.07% (7.5 mV)

The chip's grid must hold every feed point within what is left, at the
currents above. The power and drop figures rest on the SRAMs' typical power
view and are estimates.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - ``clk``, 0.9375 ns (1,066.7 MHz)
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - ``scan_clk``, 5.0 ns (200 MHz)
     - 1
     - 1
     - Scan shift

The two clocks are asynchronous and never timed together. The block selects
``scan_clk`` when ``test_mode`` is 1, through its own clock mux, and every
register, clock gate and SRAM hangs below that mux. ``test_mode`` and
``scan_en`` are constant in each mode, so they must settle before the first
clock edge of the mode and hold through it. Capture is not a timed mode.
Both AXI4-Stream interfaces run on ``clk``, so the ring stop and the memory
fabric need no crossing.

The clock tree inside the block starts at the mux. From the ``clk`` pin to
the registers the insertion delay is 399 ps on average at the slow corner
(386 to 416 ps) and 224 ps at the fast (215 to 234 ps), and the model
carries it as the clock tree path of ``clk``. At the 542 port registers the
mean arrival is 370.0 ps at the slow corner, 267.8 ps at the typical and
209.1 ps at the fast, and no port register is more than 11.7 ps from that
mean at the slow corner (sign-off). ``clk`` enters through a clock
buffer beside its pin (2.5 fF). ``scan_clk`` runs unbuffered to the mux near
the middle of the block, about 125 um of wire, and loads the chip with
16.4 fF.

Port budgets
============

The constraints give each port a delay outside the block, counted from the
clock arrival at the block's registers. The block meets the rest of the
period less 30 ps of setup uncertainty. Every ingress input goes straight
into a register and every output comes straight from one. The one exception
is ``m_axis_tready``, which holds the egress output registers through a
buffer tree.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Ports
     - Mode
     - Outside, max and min
     - Inside the block
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser`` in, ``s_axis_tready`` out
     - ``func``
     - 610 ps and 0
     - 297.5 ps
   * - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser`` out
     - ``func``
     - 420 ps and 0
     - 487.5 ps
   * - ``scan_in``, ``scan_out`` and every functional port
     - ``shift``
     - 1,000 ps and 0
     - 3,970 ps
   * - ``rst_n``
     - both
     - asynchronous
     - One period to the synchronizer, no hold check

The timing models give the worst port of each group as follows. Each figure
counts from the clock edge at the ``clk`` pin. ``make check-views`` measured
each one on the routed design with its own SDC and parasitics and on the
model in a chip-level wrapper, and they agree within 0.71 ps, in release 1.0
and in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 26 11 11 11 11

   * - Path
     - Figure
     - Slow (ps)
     - Slack (ps)
     - Fast (ps)
     - Slack (ps)
   * - Ingress input to register
     - Latest arrival
     - 1,032.59
     - 39.59
     - 1,004.10
     - 177.64
   * - Ingress input to register
     - Earliest arrival
     - 245.57
     - 86.95
     - 157.70
     - 31.27
   * - ``m_axis_tready`` to register
     - Latest arrival
     - 881.24
     - 78.24
     - 912.96
     - 276.49
   * - ``m_axis_tready`` to register
     - Earliest arrival
     - 220.95
     - 111.57
     - 147.22
     - 41.75
   * - Egress register to output
     - Clock to output, max
     - 692.21
     - 143.21
     - 354.72
     - 330.17
   * - Egress register to output
     - Clock to output, min
     - 578.55
     - 203.86
     - 308.73
     - 93.01
   * - Register to ``s_axis_tready``
     - Clock to output, max
     - 569.93
     - 83.45
     - 308.88
     - 194.49
   * - Register to ``s_axis_tready``
     - Clock to output, min
     - 487.59
     - 119.95
     - 270.02
     - 62.21

The worst ingress bit is ``s_axis_tdata[60]`` at the slow corner and
``s_axis_tdata[236]`` at the fast, and the worst egress bit is
``m_axis_tdata[225]``. The slack is the block's own, against the budgets
above. The models were written without a driving cell on the inputs, so the
chip's own driver and wire to the pin come on top. With the BUFx4 driver of
the block's constraints, sign-off gives the ingress +23.0 ps of setup slack
at the slow corner (``s_axis_tdata[100]``), the least setup slack of any
path in the block.

The model's figures and the constraints' budgets differ by an offset. The
constraints count a port budget from the clock arrival at the block's
registers, taken at the register nearest the mean, while the model's
``clk`` pin carries the insertion delay and its figures count from the edge
at that pin. The offset, which the check reads from the routed design
with the derates of each check, is 333 to 383 ps at the slow corner and 189
to 216 ps at the fast. At the slow corner, for example, ingress data must
arrive by 1,032.6 ps after the edge at ``clk``, which is 649.6 ps after the
registers' arrival of 383.0 ps, 39.6 ps more than the 610 ps that the
outside is given. The model's own slack in a wrapper with the block's SDC is
the layout's slack shifted by the offset, and means nothing by itself. To get
the specified budgets at the chip, balance the chip's clock tree to the
``clk`` pin with the model's clock tree path, so that the block's port
registers and the neighbours' registers are clocked together.

Reset
=====

``rst_n`` is asynchronous to ``clk``. The block synchronizes both edges,
clears ``s_axis_tready`` and ``m_axis_tvalid`` on a clock edge one cycle
before the rest of its control logic enters reset, and so never drops a
handshake output between clock edges. Hold ``rst_n`` low for at least four
rising edges of ``clk``, with ``clk`` running and ``test_mode`` at 0.
``s_axis_tready`` rises no later than the eighth rising edge after
``rst_n`` rises. SRAM contents survive a reset and are not trusted after it,
so the host sends a new configuration. In mode ``shift`` the internal reset
is held inactive, and the state after a scan test is arbitrary, so reset the
block before functional use. *Neversink-GCE engine interface* (Reset) gives
the full behaviour.

Scan
====

In release 1.1 the 13,355 flops form 16 chains from ``scan_in[i]`` to
``scan_out[i]``. Chains 3 to 9 and 11 to 14 hold 835 flops, and chains 0, 1,
2, 10 and 15 hold 834. A full load takes 835 cycles of ``scan_clk``, 4.18 us
at 200 MHz. In release 1.0 chain 0 held 834 flops and chains 1 to 15 held
833. Set ``test_mode`` to 1, which
selects ``scan_clk`` and holds the internal reset inactive, and ``scan_en``
to 1, which makes every flop shift and opens every clock gate.

The kit's scan flop has only an inverted output, so every stage of a chain
inverts, and counting the flop at ``scan_in`` as place 0, a flop at an odd
place holds the complement of the bit shifted in. Each ``scan_out[i]`` is
driven by a cell of its own beside the last flop, a buffer after chain 0
and an inverter after each of chains 1 to 15, whose length is odd. Every
``scan_out[i]`` therefore gives back ``scan_in[i]`` without inversion after
the chain's length of shifts. The ECO of release 1.1 put two new flops into
each of eleven chains and one into each of chains 1, 2, 10 and 15, each
single flop followed by an inverter of its own. Past that inverter the
complement falls on the even places of those four chains, and the scan
outputs keep their polarity. The order of the flops follows the clock
tree, not the location, and the final netlist (``gce_engine.v``) is the
reference for the test pattern tools. ``scan_out`` is unspecified in mode
``func``. A shift through every chain of route9's final netlist, and of the
release 1.1 ECO's, passed in simulation (``make scan-sim``, run r12).

The timing models cover mode ``func`` only. Time the scan ports in mode
``shift`` with the netlist, the parasitics and ``gce_engine_shift.sdc``.

Views
=====

``make views`` writes the hand-off views into ``build/views/`` from the
final database, each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written at
   * - Layout
     - ``gce_engine.gds``
     - Final layout, merged with the kit's cells
   * - Abstract
     - ``gce_engine.lef``
     - Final layout
   * - Netlist
     - ``gce_engine.v``
     - Final layout, without taps, end caps and fill
   * - Timing models
     - ``gce_engine_slow.lib``, ``gce_engine_typical.lib``,
       ``gce_engine_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C, mode ``func``
   * - Parasitics
     - ``gce_engine_slow.spef``, ``gce_engine_typical.spef``,
       ``gce_engine_fast.spef``
     - The kit's one extraction rule set, so they are not RC corners
   * - Constraints
     - ``gce_engine_func.sdc``, ``gce_engine_shift.sdc``, and
       ``gce_engine_views.sdc`` (mode ``func`` without the port driving
       cell, from which the models were written)
     - Both modes

``make check-views`` reads the views back as the chip would. It checks that
the abstract has the die size, every port on its edge and layer, nothing
above M7 and an M7 supply shape on every feed point, that each timing model
gives the routed design's port figures within 2 ps, that the netlist links
with the kit's cells and SRAMs and has exactly the ports of the interface,
and that the GDS has no shape above M7. It passed on run route9 and on the
views of release 1.1 (``build/views_eco1``, run r12) at the slow and fast
corners. The typical model is not checked.

The reduced stack is made at build time by ``scripts/reduce_stack.tcl``
(``make stack``), which takes the kit's technology LEF and removes M8, M9,
V7, V8, V9 and the pad layer, with every via, via rule and statement that
names them, and the commands that name them in the kit's track and wire
resistance scripts. It removes only, so the kit's rule decks still apply,
and it fails on a source that names none of the layers.
``scripts/check_gds_layers.py`` reads the GDS layer numbers of every layer
above M7 from the kit and fails on any shape on them (``make
check-gds-layers`` for the flow's GDS, ``make check-view-gds`` for the
hand-off copy). It was seen to fail on a GDS with one strap added on M8.

Caveats
=======

The SRAMs have one typical Liberty view (218 ps clock to output, 50 ps setup
and hold), which every corner uses. The constraints derate their arcs and
checks by 10% either way. Every figure that rests on that view is an
estimate, in particular the block's internal timing through the SRAMs, the
power and the drop. The port figures above do not pass through an SRAM.

The timing ECO repairs hold inside the block to 8 ps beyond the
specification's uncertainty, because flat timing across the block read hold
inside it 4 to 6 ps worse than the block's own timing. Sign-off of route9
gave +10.2 ps of hold (fast corner, both modes) and +23.0 ps of setup (mode
``func``, slow corner). Release 1.1 gave +11.0 ps of hold and +23.6 ps of
setup.

Host rules
==========

The host must keep the ordering rule and the session-number rule of
*Neversink-GCE engine interface*. A session number must never repeat under
the same offset or seeds, across resets and across the 16 engines, or the
evaluator can learn the offset. From release 1.1 a breach of ordering rule
b ends in ``ERR_CORRECTION_ORDER`` rather than a possible stall, so a driver
can tell it from a slow engine. A breach of rule c can still stall release
1.1 and releases 2.0 to 2.3 until reset. From release 2.4 the 1,200 MHz grade
ends such a stall in ``ERR_CORRECTION_STALL`` (code 10), so the two lines
now differ in code 10 (Release 2.4 below).

Release 2.0: the 1,200 MHz grade
================================

Release 2.0 is release 1.1 laid out afresh for a ``clk`` of 1,200 MHz. Its
function, interface, reset, scan ports and host rules are those of release
1.1. The figures measured above on the layouts of releases 1.0 and 1.1,
such as the insertion delay, the port figures, the scan chain lengths and
the slack in Caveats, do not carry over to the grade.

Placing the grade
-----------------

The grade drops into the chip floorplan in place of release 1.1. Its
outline (232.848 by 167.67 um), its pins with their layers, positions and
order, and its VDD and VSS feed points are release 1.1's, so Placing the
block above holds for it unchanged, orientations included. The grade's
sign-off holds the pins, the pin order and the outline against release
1.1's final layout. The promise covers the outline, the pins and the feed
points, not the chip's share of the drop, which Power below gives at the
grade's current.

Clock
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - ``clk``, 0.8333 ns (1,200 MHz)
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - ``scan_clk``, 5.0 ns (200 MHz)
     - 1
     - 1
     - Scan shift

``clk`` is the memory fabric's command clock on cards with LPDDR5X-9600,
and both streams run on it, so the grade needs no clock crossing. The
grade's clock tree is its own, and its timing models carry its own clock
tree path of ``clk``. Balance the chip's tree to that path as for release
1.1 (Port budgets).

Port budgets
------------

The delays outside the block are release 1.1's, kept in picoseconds, so
they take a larger share of the shorter period.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Ports
     - Mode
     - Outside, max and min
     - Inside the block
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser`` in, ``s_axis_tready`` out
     - ``func``
     - 610 ps (73%) and 0
     - 193.3 ps
   * - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser`` out
     - ``func``
     - 420 ps (50%) and 0
     - 383.3 ps
   * - ``scan_in``, ``scan_out`` and every functional port
     - ``shift``
     - 1,000 ps and 0
     - 3,970 ps
   * - ``rst_n``
     - both
     - asynchronous
     - One period to the synchronizer, no hold check

The port figures of release 1.1 above do not apply to the grade. Take them
from the grade's own timing models, which ``make check-views`` holds to its
routed design.

Power
-----

The grade draws 75.6 mW at the workload in its sign-off (run r16), against
release 1.1's 70.3 mW, which is 108.0 mA on each rail at 0.7 V, 7.6% more
current than release 1.1's 100.4 mA. The plan had estimated 77 to 80 mW.

.. list-table::
   :header-rows: 1

   * - Rail
     - Current
     - Block's drop
     - Left to the chip
   * - VDD
     - 108.0 mA
     - 2.51% (17.6 mV)
     - 0.49% (3.4 mV)
   * - VSS
     - 108.0 mA
     - 2.08% (14.5 mV)
     - 0.92% (6.5 mV)

A chip grid that uses the whole of release 1.1's share (VDD 0.66%, VSS
1.07% at 100.4 mA) drops 0.71% on VDD and 1.15% on VSS at the grade's
current, more than the grade leaves it. The chip's grid therefore has to be
checked again for the grade, at 108.0 mA a rail and against the shares in
the table.

Views
-----

``make g1200-views`` writes the same views as Views above, under the same
names, into ``build/g1200/views/`` from the grade's final database, each
corner in a session of its own. ``make g1200-signoff`` reads them back with
the checks of Views above, so the grade's abstract is held to release 1.1's
die size and every pin to its edge and layer. Every figure that rests on
the SRAMs' typical view is an estimate, as in Caveats.

Release 2.1: the grade with the chip's margins
==============================================

Release 2.1 is the grade laid out again on a designed clock tree, in release
2.0's die, pins, pin order and feed points, with the same views under the
same names. It is not signed off (README, Status).

Hold margin for the chip
------------------------

The grade keeps at least 9.3 ps of hold at every endpoint, in both modes, at
SS, TT and FF, in sign-off's own reading (run r18, layout B4), where release
2.0 kept 3.6 ps. The chip's flat timing reads hold inside a block 4 to 6 ps
worse than the block's own timing, so 8 ps of the block's margin is for it.
The ingress inputs keep +15.2 ps of hold at SS and +19.2 ps at FF, and the
least hold in the block, 9.3 ps at FF, is a scan input between two ingress
registers. The port registers sit 12 to 21 ps after the registers' mean
clock arrival at SS and 10 to 15 ps before it at FF, within sign-off's
41.7 ps port window at every corner (22.0 ps at most, at SS). A chip that
budgets the ingress against the block's mean arrival, as the port delays
do, should time the ingress flat at SS as well as at FF: the late offset at
SS is what the ingress hold at SS pays for.

Power
-----

The grade draws 76.2 mW at the workload in its sign-off (run r18): clock
2.4, sequential 4.9, combinational 5.7 and macro 63.2 mW (the SRAMs' own
37.2 mW and the specification's 26 mW of memory-table power), with 1.4 mW
of leakage within these. That is 108.8 mA on each rail at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Rail
     - Current
     - Block's drop
     - Left to the chip
   * - VDD
     - 108.8 mA
     - 2.52% (17.6 mV)
     - 0.48% (3.4 mV)
   * - VSS
     - 108.8 mA
     - 2.09% (14.6 mV)
     - 0.91% (6.4 mV)

A chip grid that uses the whole of release 1.1's share (VDD 0.66%, VSS
1.07% at 100.4 mA) drops 0.72% on VDD and 1.16% on VSS at release 2.1's
current, more than the grade leaves it. The chip's grid has to be checked
again for the grade at 108.8 mA a rail, against the shares in the table.

Clock
-----

The clock enters at the south pin through the port's own buffer and runs
to the mux at the middle of the core. The tree's mean insertion delay is
309.2 ps at SS and 196.8 ps at FF (release 2.0: 370.0 and 212.4 ps), and
the skew among the registers 73.7 and 59.4 ps (46.0 and 32.6 ps). The
views carry the new tree's latencies; a chip that balanced its own tree
to release 2.0's latency has to balance it again.

Release 2.2: the grade's SRAM clocks gated
==========================================

Release 2.2 is release 2.1 with each SRAM's clock gated by its own access
enable, in release 2.1's die, pins, pin order, feed points and tree, with
the same views under the same names. Its function at the ports is release
2.1's; a macro that is not accessed in a cycle sees no clock edge and keeps
its last read data, which no port shows.

Power
-----

The grade draws 46.2 mW at the workload in sign-off (run r21, as layout D
read in run r20):
clock 2.3, sequential 4.8, combinational 5.6 and macro 33.4 mW (the SRAMs'
own 7.4 mW and the specification's 26 mW of memory-table power), with
1.4 mW of leakage within these. That is 66.0 mA on each rail at 0.7 V,
against release 2.1's 108.8 mA and the 100.4 mA for which the chip's grid
was sized at release 1.1. The SRAM figure is an estimate: it rests on the
SRAM views, which charge the clock pin at every edge, and a compiled memory
that gates its own clock when disabled would save less, so a chip budget
should keep release 1.1's 100.4 mA until the memories are known.

.. list-table::
   :header-rows: 1

   * - Rail
     - Current
     - Block's drop
     - Left to the chip
   * - VDD
     - 66.0 mA
     - 1.44% (10.1 mV)
     - 1.56% (10.9 mV)
   * - VSS
     - 66.0 mA
     - 1.16% (8.1 mV)
     - 1.84% (12.9 mV)

A chip grid that uses the whole of release 1.1's share (VDD 0.66%, VSS
1.07% at 100.4 mA) drops 0.43% on VDD and 0.70% on VSS at release 2.2's
current, within what the grade leaves it. At release 1.1's 100.4 mA, which
the memories may yet reach, it drops release 1.1's 0.66% and 1.07%.

Timing at the ports
-------------------

The ingress inputs keep +3.9 ps of setup and +16.0 ps of hold at SS, and
the least hold in the block is 9.3 ps at FF, as in release 2.1 (run r20,
layout E). The port registers sit 10 to 19 ps after the registers' mean
clock arrival at SS and 11 to 15 ps before it at FF, within sign-off's
41.7 ps port window. The views carry the new figures; the tree's mean
insertion delay, 309.1 ps at SS and 196.7 ps at FF, is release 2.1's.

Release 2.3: spare cells in the grade
=====================================

Release 2.3 is release 2.2 with 48 spare modules in free sites of its
layout, for later metal-only changes. Its function at the ports, die, pins,
pin order, feed points, grid and the names of its views are release 2.2's;
its views are written again from release 2.3's layout. No spare is in use:
every spare input is tied low and every spare output is open, and each
module's two registers, with D low, are clocked and sit in a scan chain, so
the chains are six flops longer each (841 and 840 flops) and keep their
polarity. A test program must shift 1,698 cycles for a full load.

Spare inventory
---------------

Each module is 2 SDFHx1, 2 NAND2x1, 2 NOR2x1, NAND3x1, NOR3x1, 2 AOI22x1,
OAI22x1, XOR2x1, XNOR2x1, 2 INVx2, 2 BUFx4, TIELOx1 and TIEHIx1, all LVT,
named ``spare_<unit>_<NN>_<cell>``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Registers
     - Gates and ties
   * - ingress
     - 11
     - 22
     - 187
   * - expander
     - 8
     - 16
     - 136
   * - hash
     - 5
     - 10
     - 85
   * - sequencer
     - 12
     - 24
     - 204
   * - reorder
     - 3
     - 6
     - 51
   * - label_store
     - 2
     - 4
     - 34
   * - egress
     - 7
     - 14
     - 119
   * - All
     - 48
     - 96
     - 816

No logic cell lies farther than 24.6 um from a module's centre (run r22).
``eco/spare_used.txt`` lists the spare outputs that a change has taken into
use; it lists none.

Power
-----

The grade draws 46.47 mW at the workload in sign-off (run r22), 0.26 mW
more than release 2.2: the spares' leakage and their registers' clock pins,
and the threshold swaps. That is 66.4 mA on each rail at 0.7 V, against
release 2.2's 66.0 mA and release 1.1's 100.4 mA. As in release 2.2 the
SRAM figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Rail
     - Current
     - Block's drop
     - Left to the chip
   * - VDD
     - 66.4 mA
     - 1.44% (10.1 mV)
     - 1.56% (10.9 mV)
   * - VSS
     - 66.4 mA
     - 1.16% (8.2 mV)
     - 1.84% (12.8 mV)

Timing at the ports
-------------------

The ingress inputs keep +4.6 ps of setup and +11.4 ps of hold at SS, and
the least hold in the block is 9.3 ps at FF (run r22). The port registers
sit 10 to 19 ps after the registers' mean clock arrival at SS and 11 to
16 ps before it at FF, within sign-off's 41.7 ps port window, and the mean
insertion delay is 310.1 ps at SS and 197.4 ps at FF, 1.0 and 0.7 ps more
than release 2.2's. The views carry these figures.

Release 2.4: the correction stall as an error
=============================================

Release 2.4 is release 2.3 with one function added, made in the metal
layers on release 2.3's layout: a correction packet that no accepted
instruction can let in no longer stalls the engine until reset but ends in
``ERR_CORRECTION_STALL`` (code 10, [63:32] zero), after the records of every
instruction ahead (*Neversink-GCE engine interface*, Errors). Its die, pins,
pin order, feed points, grid, cells and their places, the fill and every
base layer are release 2.3's; its views are written again from release
2.4's layout. Release 1.1 does not have the change, so the two lines now
differ in code 10: on release 1.1 the same stream stalls until reset.

Driver action on code 10
------------------------

Code 10 means that the host broke ordering rule c or rule a: a correction
packet was sent before the INPUTs that free its tile buffer, or an OT index
was skipped. Every record before the error is valid and belongs to the
instructions ahead of the correction. The engine discards every later beat,
so you must reset it, configure it again and resend the session from a point
that keeps the rules. A driver that keeps the rules never sees code 10, and
rule c stands as written, since the bound that the engine allows, L at or
above 128(t - 4) + 116 at correction t, depends on its buffers.

Timing, power and masks
-----------------------

Release 2.4's sign-off in the working build (run r24) gives these figures
beside release 2.3's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.4
   * - Power at the workload
     - 46.47 mW
     - 46.48 mW, an estimate
   * - Current a rail at 0.7 V
     - 66.4 mA
     - 66.4 mA
   * - Drop, VDD / VSS
     - 1.44% / 1.16%
     - 1.44% / 1.16%
   * - Ingress inputs at SS, setup / hold
     - +4.6 / +11.4 ps
     - +7.0 / +12.9 ps
   * - Least hold, FF
     - +9.3 ps
     - +9.3 ps
   * - Port registers from the mean, SS / FF
     - +10.2 to +19.2 / -15.6 to -10.8 ps
     - +10.2 to +19.2 / -15.6 to -10.8 ps
   * - Mean insertion delay, SS / FF
     - 310.1 / 197.4 ps
     - 310.1 / 197.4 ps

The views carry these figures. Release 2.4 changes the masks of M2 to M6
and V1 to V5; M7, V6 and every base layer are release 2.3's. The M6 and V5
changes are the removal of one segment and two vias of a scan enable net
near the ingress. A chip that holds release 2.3's base layers takes release
2.4 with new metal masks alone.

Spares left
-----------

45 of the 912 spare cells are in use, their outputs listed in ``eco/spare_used.txt``;
867 spare cells are left for a later change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Spare cells
     - Used
     - Left
     - Registers left
   * - ingress
     - 209
     - 28
     - 181
     - 19
   * - expander
     - 152
     - 8
     - 144
     - 14
   * - hash
     - 95
     - 2
     - 93
     - 10
   * - sequencer
     - 228
     - 7
     - 221
     - 22
   * - reorder
     - 57
     - 0
     - 57
     - 6
   * - label_store
     - 38
     - 0
     - 38
     - 4
   * - egress
     - 133
     - 0
     - 133
     - 14

The scan chains keep their lengths, 841 flops in chains 0 to 10 and 840 in
the rest, and every ``scan_out`` its polarity.

Releases 1.2 and 2.5: the port faults mended
============================================

Release 1.2 replaces release 1.1 and release 2.5 replaces release 2.4, with
the same die, pins, pin order, feed points, grid, view names and scan
ports. Both are new layouts, so every mask changes and the views must be
taken again. At the ports they differ from releases 1.1 and 2.4 only in the
three mended faults (*Neversink-GCE engine interface*, Correction order,
Host ordering rule): an INPUT outside the window fails with
``ERR_OT_WINDOW`` whatever the timing, and on release 2.5 a beat of another
kind behind a correction packet that must stall ends in
``ERR_CORRECTION_STALL``. A driver that keeps the host rules sees no
change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.5
   * - Power at the workload
     - 70.6 mW
     - 46.3 mW, an estimate
   * - Current a rail at 0.7 V
     - 100.9 mA
     - 66.2 mA
   * - Drop, VDD / VSS
     - 2.34% / 1.94%
     - 1.45% / 1.17%
   * - Setup at SS / least hold
     - +16.6 ps / +12.4 ps (FF)
     - +4.7 ps / +9.0 ps (FF)
   * - Port registers from the mean, SS / FF
     - within sign-off's port window
     - +16.1 to +28.7 / -6.4 to -0.8 ps
   * - Scan chains
     - 16 of 834 and 835 flops
     - 16 of 841 flops, every output non-inverted

Release 2.5 draws 0.2 mA a rail less than release 2.4, and the grade's
drop leaves the chip more than release 1.1 did. Release 1.2 draws 100.9 mA
a rail, 0.5 mA more than release 1.1, with the same drop in the block
(VDD 2.34%, 16.4 mV; VSS 1.94%, 13.6 mV), so it leaves the chip 4.6 mV on
VDD and 7.4 mV on VSS. A chip grid that uses the whole of release 1.1's
share (4.7 and 7.5 mV at 100.4 mA) drops about 4.72 and 7.54 mV at release
1.2's current, 0.1 mV over what release 1.2 leaves on each rail: check the
chip's grid at 100.9 mA before it takes release 1.2.

The spare modules of release 2.5 are placed again on its own layout; a
later metal-only change uses release 2.5's inventory, named as in release
2.3, not release 2.4's.
