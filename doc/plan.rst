==================================
Neversink-GCE engine specification
==================================

Design
======

The Neversink-GCE engine extends base-OT seeds into correlated-OT labels on the
IKNP sender side and garbles a gate stream with half gates and free XOR. The
MPC offload ASIC carries 16 of these engines. Each engine is one flat level,
``gce_engine``, built in ASAP7 with the metal stack cut to M1 through M7. It
runs on a single core clock of 1,066.7 MHz, the command clock of the card's
LPDDR5X-8533 memory fabric, so no clock crossing is needed at either stream.

You load the engine with a configuration (global offset D, session number,
AES round keys and 128 base-OT seeds), then stream correction columns and
32-bit gate instructions into its 256-bit AXI4-Stream ingress. Garbled tables,
garbler input labels and output decoding bits come back in gate order on a
256-bit AXI4-Stream egress. The formats, the function and the ordering rules
seen at the ports are given in *Neversink-GCE engine interface*.

Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 18 14 46 14 8

   * - Unit
     - Instance
     - Function
     - Macros
     - Cells
   * - ``gce_ingress``
     - ``u_ingress``
     - Input register, kind demux, configuration registers (offset, session
       number, round keys), seed writes, correction FIFO, instruction FIFO,
       beat error checks
     - none
     - 4,000
   * - ``gce_expander``
     - ``u_expander``
     - Counter-mode hash requests, corrections, tile staging, transposed read
     - seeds, tile buffers
     - 7,000
   * - ``gce_hash``
     - ``u_hash``
     - Linear orthomorphism, tweak, AES-128 loop of R round units,
       feed-forward, slot calendar
     - none
     - 18,000
   * - ``gce_reorder``
     - ``u_reorder``
     - 256-label window indexed by OT index, with valid, consumed and tag bits
     - reorder buffer
     - 2,000
   * - ``gce_label_store``
     - ``u_label_store``
     - Four label banks with their read and write muxes
     - label banks
     - 3,000
   * - ``gce_sequencer``
     - ``u_sequencer``
     - Decode, scoreboard, bank and egress reservation, XOR datapath with
       bypass, half-gate combine, gate counters
     - none
     - 9,000
   * - ``gce_egress``
     - ``u_egress``
     - Record buffer in gate order, output register
     - none
     - 4,000

The cell column is the estimate before synthesis. The clock tree and hold
buffers come on top of its 47,000 cells. Cell count and threshold voltage
gives the counts as built.

Configuration beats fill the offset, session and round-key registers in the
ingress and the seed macro in the expander. Correction columns go to the
expander, which runs the seeds through the hash in counter mode, applies the
corrections and transposes each 128-by-128-bit tile into labels. The labels
travel to the reorder buffer, where they wait until the gate stream reaches
the evaluator INPUT that names them. Instructions go to the sequencer, which
reads and writes the label store, uses the same hash for the AND gates and
garbler inputs, and hands every record to the egress.

The SRAMs, clock gates, clock mux and reset synchronizer sit behind the
wrappers ``gce_sram_256x128``, ``gce_sram_128x64``, ``gce_sram_64x256``,
``gce_clock_gate``, ``gce_clock_mux`` and ``gce_reset_sync``. The package
``gce_pkg`` holds ``ROUND_UNITS`` and the codes of the interface (``KIND_*``,
``OP_*``, ``REC_*``, ``ERR_*``) for the RTL and the testbench.

Hash pipeline
=============

One AES-128 datapath computes the tweakable hash H for both the expander and
the sequencer. Every AES round is split over two pipeline stages at a point
inside the S-box that leaves about half the round in each. The first stage
holds the top linear layer and the nonlinear core, the second the bottom
linear layer, ShiftRows, MixColumns and AddRoundKey. With R round units
(``ROUND_UNITS``) the loop has 2R stage registers and so holds 2R hashes, one
per slot. Each hash goes round the loop 10/R times, which takes 20 cycles for
either R. A hash that reaches the entry mux in cycle e leaves the loop in
cycle e + 20, and its result is visible after the feed-forward register in
cycle e + 21 (``HASH_LATENCY``). With R = 2 four hashes finish every 20
cycles, one every 5 cycles.

The round keys sit in clock-gated registers. The key for each round unit is
selected and registered one cycle ahead, so the key select is off the loop
path.

Slot calendar
-------------

Each slot passes the entry mux every 2R cycles, and the hash knows from the
pass counts when each slot empties. The sequencer books the slots that an
instruction needs when it issues, and reads the operands so that the first
hash reaches the entry mux in the cycle in which that slot's previous hash
leaves. An AND that issues in cycle c sends A0, A0 xor D, B0 and B0 xor D
into the loop as follows.

.. list-table::
   :header-rows: 1

   * - R
     - Hash entries
     - Results
     - Result label written
     - Dependent read
   * - 2
     - c + 2 to c + 5 (four consecutive slots)
     - c + 23 to c + 26
     - c + 26
     - c + 27
   * - 1
     - c + 2, c + 3, c + 22, c + 23 (two slots, two turns)
     - c + 23, c + 24, c + 43, c + 44
     - c + 44
     - c + 45

A garbler INPUT books one slot and enters in c + 2. Booked slots have
priority. The expander enters a hash only in a slot that is free and not
booked, and never while an AND or a garbler INPUT waits at issue. The
sequencer therefore finds its slots within one loop period, and back-to-back
AND gates issue at the interval of the performance targets. Neither side can
starve the other, because the expander gets every free slot whenever no
hashing instruction waits.

Gate sequencer
==============

The sequencer issues instructions in program order, at most one a cycle. The
label store has four banks with one port each, and a wire address carries the
bank in bits [9:8]. The host's compiler places a gate's operands and result
in three different banks. Correctness never depends on that placement, only
throughput does.

An instruction issues in cycle c when all of the following hold:

- No operand has a pending write, apart from an operand taken from the XOR
  bypass.
- Its result wire has no pending write.
- No bank that it reads has a write booked in the cycle of the read.
- The bank cycle of its own write is free.
- An AND or a garbler INPUT has its hash slots.
- An evaluator INPUT finds its label ready in the reorder buffer.
- An instruction that makes a record (AND, garbler INPUT, OUTPUT) holds an
  entry in the egress record buffer.

**XOR and bypass.** An XOR reads both banks at issue, XORs in the next cycle
and writes its result bank at the end of that cycle. The result also stays in
a bypass register. An operand of the instruction issued in the next cycle
that matches that result is taken from the bypass, with no bank read and no
conflict check for it, so a dependent XOR issues in the next cycle. The
address compare happens at issue, the select and XOR in the cycle after. XOR
results never set the scoreboard, because from the following cycle on the
value is in its bank.

**Scoreboard.** An AND, a garbler INPUT and an evaluator INPUT write their
result later than the cycle after issue. Each marks its result wire pending
at issue, and the mark clears when the write lands. An instruction that reads
a pending wire waits. An instruction that writes a pending wire also waits,
to avoid a dead AND result landing over a later write to the same wire.

**Banks.** Every write has its bank cycle booked at issue, an XOR in c + 1
and an AND in the cycle that the slot calendar gives. A read that would meet
a booked write waits a cycle. Bookings never move, so the wait always ends.
Two operands in one bank are read in two cycles, the first into a holding
register, and the write is booked one cycle later to match. The same wire
given as both operands is read once.

**Egress reservation.** Record buffer entries are reserved at issue, in
program order, so records leave in program order even where an OUTPUT
finishes long before an earlier AND.

**Errors.** The sequencer checks the format of every INPUT and the reorder
window of evaluator INPUTs, and receives the beat errors of the ingress as
markers in the instruction stream. On an error it reserves the error record,
stops issuing and raises ``halted``, after which the ingress accepts and
discards every beat.

Column expander and reorder buffer
==================================

For tile t and seed i the expander asks the hash for H(seed_i, Texp(t, i))
and XORs in correction column i where bit i of D is 1. Tiles are stored as
8-by-8-bit blocks. Eight columns are staged (1,024 bits) and written as
sixteen 64-bit words, and a row block is read back as sixteen words that give
eight 128-bit labels. A tile takes two 128x64 macros, and two tiles make a
double buffer, so tile t + 1 is expanded while tile t is read out.

A correction packet is copied into the tile buffer of its tile, one column a
cycle, as soon as that buffer is free, and each column is read back just
before its hash result lands. Taking corrections only as results landed would
hold the shared ingress stream for about 590 cycles a tile, and the
instructions behind it would then starve the hash, so tiles would start every
1,088 cycles instead of 640. Each correction column goes to the words that its
own column block overwrites later, so nothing is lost. Labels
travel in OT-index order, two to a 256-bit word, to the reorder buffer over a
path that crosses the hash and carries two register stages.

The reorder buffer holds 256 labels in 128 words. A label sits in slot j mod
256. Because words are filled in index order, a filled word inside the window
always holds the queried index, so a fill pointer, a filled bit per word and a
consumed bit per label replace a tag. The expander writes a word only when
both labels that it replaces have been consumed, which is why the window is
counted in words. An evaluator INPUT asks for its index, waits while the label
is absent, then takes it and writes it to its result bank two cycles later. A
configuration clears the valid bits and the state of the expander.

Ingress and egress
==================

Every ingress input feeds one register with no logic in front, and
``s_axis_tready`` comes from a register. The input register sends each beat
by kind to the configuration registers and seed macro, to the correction
FIFO, or to the instruction FIFO. A beat moves on only when its destination
has room, so one full buffer holds back all traffic behind it. A
configuration's first beat also waits until the sequencer reports that
nothing is in flight. The ingress checks each beat for the errors that a beat
can carry and passes an error marker down the instruction path, so that the
error keeps its place in stream order.

The egress sends records from its output register. ``m_axis_tready`` must
hold that register in the same cycle, so it drives a buffer tree to the
enables of about 260 flops. It is the one input that does not go straight
into a register.

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Words x bits
     - Size (um)
     - Area (um2)
     - Power for IR (mW each)
   * - Label banks, 1,024 labels
     - ``fakeram_256x128``
     - 4
     - 256 x 128
     - 16.72 x 84.0
     - 5,618
     - 3
   * - Tile buffers, two tiles
     - ``fakeram7_128x64``
     - 4
     - 128 x 64
     - 16.72 x 21.6
     - 1,445
     - 2
   * - Seeds, 128 seeds
     - ``fakeram7_64x256``
     - 1
     - 64 x 256
     - 33.25 x 46.8
     - 1,556
     - 2
   * - Reorder buffer, 256 labels
     - ``fakeram7_64x256``
     - 2
     - 64 x 256
     - 33.25 x 46.8
     - 3,112
     - 2
   * - Total
     -
     - 11
     -
     -
     - 11,731
     - 26 in all

The macros have one port and no bit mask. Every signal pin sits on the left
edge (in R0) on M4, with the address and control pins at the top of the pin
column, and the supply pins are M4 stripes across the macro. Read data
appears only in the cycle after the read is presented. The Liberty views are
typical only (218 ps clock to output, 50 ps setup and hold), so sign-off
derates them by 10%, and every figure that rests on them is an estimate. The
128x64 and 64x256 macros ship no simulation model, and the project supplies
behavioural models behind the wrappers.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - ``test_mode``
     - ``scan_en``
   * - ``clk``
     - 0.9375 ns (1,066.7 MHz)
     - ``func``
     - 0
     - 0
   * - ``scan_clk``
     - 5.0 ns (200 MHz)
     - ``shift``
     - 1
     - 1

Both clocks enter ``gce_clock_mux``, selected by ``test_mode``. Every
register, clock gate and macro hangs below the mux, so each mode has one
clock and there is no functional crossing. The two clocks are asynchronous
and are never timed together. Capture is not a timed mode. Placement puts
the mux near the middle of the block, at (112.2, 74.5) um in run route9.
``clk`` reaches it through a clock buffer beside its south pin, and
``scan_clk`` runs to it unbuffered.

Clock gates (``gce_clock_gate``, an ICG with a test enable) cover every
register bank that idles: round keys, offset and session number, FIFO
entries, staging buffers, the hash loop and the egress buffer. ``scan_en`` is
the test enable of every gate, so all gates are open during shift.

Scan
----

The design has full scan. After the floorplan every flop is replaced by the
kit's scan flop of the same drive and threshold (SDFH), whose scan enable is
``scan_en``. The RTL carries the scan ports unused, with the outputs tied
low, and the 13,329 flops are stitched in the layout into 16 chains from
``scan_in[15:0]`` to ``scan_out[15:0]``.

The chains are stitched twice. After global placement they are stitched by
location, so that the placed database can be checked and proven equal to
the synthesized netlist. Before hold repair the clock tree step takes them
apart and stitches them again along the built tree. The flops behind each
clock gate, and those on each leaf net, are taken together in a
nearest-neighbour walk shortened by 2-opt, and the order is cut into chains
of equal length. A link between two flops behind one gate shares their clock
path down to that gate and needs no hold delay, while a link between gates
carries the derates of the whole uncommon path (up to 31 ps of skew at the
fast corner). In run route9, 11,712 of the 13,313 links stay within a leaf
net, 1,515 join leaf nets behind one gate and 86 join different gates. The
layout then holds 1,024 hold cells, against 7,039 with chains by location
(route6, run record *r09: scan-input hold*).

Chain 0 holds 834 flops and chains 1 to 15 hold 833. The scan flop has only
an inverted output, so every stage inverts. The last flop's output also
feeds logic, so each ``scan_out[i]`` gets a driver of its own beside that
flop, an inverter after a chain of odd length and a buffer after chain 0.
Each ``scan_out[i]`` then gives back ``scan_in[i]`` without inversion after
the chain's length of shifts. The two stages of the reset synchronizer stay
next to each other in their chain. ``scan_en`` has its own buffer tree (769
buffers in 16 levels in route9), which is repaired for slew although both
modes hold ``scan_en`` constant.

Reset
=====

``rst_n`` is the one reset. ``gce_reset_sync`` synchronizes both its
assertion and its release through two plain flops, then gives ``port_reset``
and, one cycle later, ``core_reset``, both active high and synchronous.
``port_reset`` clears ``s_axis_tready`` and ``m_axis_tvalid`` on a clock
edge. The neighbours sample these signals without synchronizers, so they must
never change away from a clock edge. ``core_reset`` goes to control registers
only (valid bits, pointers, counters and state), which qualify every data
register and macro. No register has an asynchronous reset, which also suits
the ASAP7 scan flops. ``test_mode`` = 1 holds both resets inactive.

Because ``port_reset`` leads ``core_reset`` by a cycle, both ports are closed
before the logic behind them enters reset. A beat taken just before that is
discarded with everything else. The minimum reset length in *Neversink-GCE
engine interface* (Reset) allows the first edge to be lost to metastability
in the synchronizer and still holds ``port_reset`` and ``core_reset`` for at
least three cycles each. One asserted edge of ``core_reset`` is enough to
clear a control register. SRAM contents survive a reset and are not trusted
after it. The engine comes out of reset unconfigured.

Floorplan
=========

Sizes
-----

The outline was set from the first synthesis and frozen with the RTL. The
macros cover 11,731 um2. Synthesis gave 6,690 um2 of standard cells, the
swap of 13,053 flops for scan flops adds 0.073 um2 each, and taps and end
caps add 153 um2, so the cells take 7,795 um2. A starting utilization of
52%, counting cells and macros over the core, needs
(11,731 + 7,795) / 0.52 = 37,550 um2, which is 229.3 by 163.8 um at 1.4:1,
wider than tall.

On the kit's grids the core is 2,118 sites of 0.108 um by 605 rows of
0.27 um, 228.744 by 163.35 um (37,365 um2, 1.40:1). The die adds 2.052 um
(19 sites) on the east and west and 2.16 um (8 rows) on the north and south
for the pins, and measures 232.848 by 167.67 um (39,042 um2). The frozen
netlist, 39,882 cells with 13,329 flops, fills 49.7% of the core before the
scan swap and taps, and about 52.8% after them.

The chip feeds VDD at (10 + 40i, 10 + 40j) um and VSS at
(30 + 40i, 30 + 40j) um from the die's lower-left corner. Inside this die
that gives 24 points of each net, VDD at x = 10 to 210 um and y = 10 to
130 um, VSS at x = 30 to 230 um and y = 30 to 150 um. Sign-off takes them as
the supply sources.

Macro placement
---------------

Data flows from west to east, and the macros are placed along that flow.
The macro placement script finds each macro by its master and instance path
and places it relative to the core.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 44

   * - Macros
     - Orientation
     - Lower-left corner (um)
     - Place and pins
   * - Seeds
     - MY
     - (2.052, 116.64)
     - North-west corner, pins east toward the expander logic
   * - Tile buffers 0 to 3
     - MY
     - (18.036, 30.24), (18.036, 54.0), (54.756, 30.24), (54.756, 54.0)
     - 2 x 2 block, all pins east. The west column's pins face the channel
       that the east column leaves open.
   * - Label banks 0 to 3
     - R180, MX, R180, MX
     - (98.82, 81.0), (135.54, 81.0), (153.306, 81.0), (190.026, 81.0)
     - Along the north edge in two pairs, each pair's pin edges across its
       own channel, address and control pins at the bottom next to the
       sequencer band
   * - Reorder buffer 0 and 1
     - R0
     - (120.204, 2.16), (173.502, 2.16)
     - Along the south edge below the banks, pins west with address and
       control at the top, toward the sequencer

The corners are those of run route9, in die coordinates. Each macro lies on
the row and site grid and is moved by whole rows until its M4 pins lie on M4
tracks.

The spacings follow from the pins and the taps. Each macro keeps a 2 um halo,
where the rows stop, and a piece of row under 14 um beside a macro is cut away
because it would get no tap. Macros that would abut keep 1 um apart instead,
because their M4 obstructions reach their edges and abutting banks broke M4
spacing. Every pin edge faces a channel 20 um wide, which leaves 16 um of rows
for the pin logic and its hold buffers. The east macros keep 24 um back from
the core edge as the egress band.

The ingress register sits along the west pins below the seeds macro.
Placement puts the hash, the largest logic block, between the seeds macro
and the first bank, and the expander logic south of it around the tile
block. The sequencer fills the band between the banks and the reorder
buffer, 81.0 - 48.96 = 32.04 um high, and the egress register runs along the
east pins.

The tile buffers draw the most current per area, 5.0 mW each in 361 um2 with
their macro power, against a mean of 1.8 mW per 1,000 um2 (sign-off power of
run route9). In the south-west corner of the core, where route6 had them, only
the VSS feed at (30, 30) um lay near them, and its fed M7 strap alone took 34
of the 46 mV that tile 0 dropped on VSS (run record *r07: where the static
drop of route6 lies*). The block therefore stands 16 um east and 28 um north
of the core's corner. Each column then has a fed VSS strap over it (x = 30 and
70 um) with VSS feed points at its ends (y = 30 and 70 um), the VDD feed row
at y = 50 um crosses the lower tiles, and the fed VDD straps run 8.0 and 4.8
um west of the columns (x = 10 and 50 um). Of the places that the drop
evaluator (``make drop-try``) tried, this one gave the lowest drop (run record
*r08: one grid mesh and the tile block moved*).

Soft blockages keep global placement out of the pin channels that routing
needs, and placement repair may still use them:

- the channel between the tile columns, over the block's height
- each bank pair's channel, over the height of the banks
- 10 um below the mouth of each bank channel, reaching 10 um past each side,
  where the first global route overflowed at 106% (run record *r04: routing
  and the first sign-off*)

No blockage lies between the two reorder macros. With the west macro's logic
kept out of that channel, the nets to the east macro crossed the west one on
M6, and global routing ended with 20 overflowing edges instead of 15 (run
record *r08*).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span in run route9
   * - West
     - ``s_axis_*`` (261), ``s_axis_tdata[127:0]`` below the control pins and
       ``s_axis_tdata[255:128]`` above them
     - M4
     - y = 2.2 to 114.6 um, 0.431 um apart, up to the seeds macro
   * - East
     - ``m_axis_*`` (261), in the same order
     - M4
     - y = 2.2 to 165.5 um, 0.626 um apart
   * - South
     - ``scan_in``, ``scan_en``, ``rst_n``, ``clk``, ``scan_clk``,
       ``test_mode``, ``scan_out`` (37)
     - M5
     - x = 41.6 to 78.6 um, 1 um apart, centred west of the reorder buffer

Every pin lies on a track of its layer, counted from the die's lower-left
corner.

Power grid
----------

The product drops M8, M9, V7 and V8. A script run at build time derives the
technology LEF from the installed kit by removing those layers, V9 and the
pad layer (which join nothing once M9 is gone), and every via and via rule
that names them, and nothing else, so the stock rule decks still apply. A
check on the final GDS fails on any shape in a removed layer. Signals and the
grid share M1 to M7.

The grid is one mesh over cells and SRAMs alike.

.. list-table::
   :header-rows: 1
   :widths: 10 36 20 17 17

   * - Layer
     - Shape, each net
     - Share of tracks, straps alone
     - Share in route9, final layout
     - Share in route9, flow's report
   * - M1, M2
     - Followpin rails, 0.018 um
     -
     - M2 8.5%
     - M2 8.2%
   * - M5
     - 0.216 um every 2.7 um, VDD and VSS 1.35 um apart
     - 2 x 0.384 / 2.7 = 28.4%
     - 28.3%
     - 20.3%
   * - M6
     - 0.288 um every 4.0 um, VDD and VSS 2.0 um apart
     - 2 x 0.464 / 4.0 = 23.2%
     - 22.3%
     - 18.3%
   * - M7
     - 0.544 um every 8 um, VDD and VSS 4 um apart
     - 2 x 0.720 / 8 = 18.0%
     - 18.4%
     - 15.3%

M5 and M6 take the widths of the kit's wide power via rules, so the V4, V5
and V6 arrays are the kit's own. Cuts join M1 to M2, M2 to M5, M5 to M6 and
M6 to M7. The V6 arrays are placed at a cut pitch of 0.078 um, because the
grid generator's own arrays stand 34 nm apart, under the 45 nm that the
rules ask. The SRAMs' obstructions stop at M4, so M5 to M7 run on over them.
Each SRAM's M4 supply stripes join the M5 straps where they cross, by V4
alone, through a macro grid with a zero halo that leaves the mesh whole up
to the macro's edge. The M6 bridges and separate macro grids of route6 are
gone.

The M7 straps of each net pass through every feed point. VDD straps stand at
x = 2 + 8k um and VSS straps at x = 6 + 8k um, because 40 um is five pitches
of 8 um and the 20 um between the nets' lattices is five half pitches. Every
fifth strap of a net is fed, and the other four reach it through M5 and M6.
The M7 straps are the block's supply pins, 28 for VDD and 29 for VSS.

**Track limit.** A shape wider than the least width needs 0.072 um of
spacing on M5 to M7, so a strap of width w closes every track on which a
wire of least width (0.024 um on M5, 0.032 um on M6 and M7) would come
closer than that, a span of w plus the least width plus 0.144 um. Two nets
to a pitch give the shares of straps alone in the table. The check that
``make signoff`` runs on the final layout (``scripts/check_grid_tracks.tcl``)
measures the same rule over the core, with the via landing pads counted. The
flow's grid report at the floorplan (``grid: Mx takes y% of n tracks``) uses
the least spacing and reads lower.

At these widths the 30% limit of the specification sets the least pitch,
2.56 um on M5, 3.09 um on M6 and 4.8 um on M7. M5 at 2.7 um stands just
above it, and the next width that the layer allows (0.312 um) would take
35.6%. M6 runs every 4.0 um. A pitch of 3.0 um would take 30.9%, and the
wider pitch leaves M6 room for the 128-bit buses between the banks, the hash
and the reorder buffer. M5 every 2.7 um rather than 5.4 um took VDD from
2.41% to 2.06%, M6 every 3.5 um rather than 3.0 um cost 0.14% of VDD on the
placed design, and with M6 every 4.0 um the drop evaluator read 2.32% of VDD
on the layout of route8 (run record *r08*). M7 follows the feed lattice at
8 um. A 1.0 um M7 did nothing for the tiles in the corner (*r08*), so M7
keeps 0.544 um and more than 80% of its tracks for signals.

**Drop.** The specification allows 3% a rail, 21 mV of the 0.7 V that
sign-off takes as the supply. At the workload the block draws 70.3 mW in
sign-off's power figures: 1.9 mW in the clock tree, 4.3 mW in the registers,
4.9 mW in the other cells and 59.2 mW in the SRAMs, which is their own
Liberty power (33.2 mW) and the 26 mW that the memory table adds (run r13),
so each rail carries 100.4 mA, and each
of its 24 feed points 4.2 mA on average, one feed point to every 1,627 um2.
With sign-off's sheet resistances (M5 0.463, M6 0.38 and M7 0.401 ohm a
square) one net's mesh is 5.28 ohm a square east to west on M6 and 2.92 ohm
a square north to south on M5 and M7 together, 3.93 ohm a square on average.
A feed point of 0.544 um that serves a 1,627 um2 cell under an even load
then drops about (3.93 / 2 pi) x (ln(22.8 / 0.31) - 0.5) = 2.4 ohm times its
current to the edge of its cell, 9.9 mV (1.4%) at the mean current. The
largest feed currents, 6.4 mA on VDD at (50, 50) um and 7.9 mA on VSS at
(30, 70) um, lie beside the tile buffers, and there the same estimate gives
15 and 19 mV. The tile buffers draw about eight times the mean power per
area, which is why they stand on the feed points.

Sign-off measured 2.34% (16.3 mV) on VDD at tile buffer 1 and 1.93%
(13.5 mV) on VSS at tile buffer 2 in run route9, against 2.66% and 6.57% in
route6. The figures rest on the SRAMs' typical power and the macro power of
the memory table, and are estimates. The chip's share of the 3% is in
*Integration notes* (Power).

Clock tree
----------

The tree starts at the clock mux output and is built with LVT buffers
(BUFx4, BUFx8 and BUFx12) under a 25 ps skew bound, with clock wires
estimated on M5. It is traced through the mux, so that gated branches are
balanced against free ones, and the clock gates are not copied.

The SRAM clock pins are taken off the clock net before the tree is built,
because the builder would give them a tree of their own, clocked well ahead
of their drivers. Afterwards each SRAM hangs on the register tree through
its own BUFx4 beside its clock pin, fed from the tree net within 120 um whose
arrival comes nearest ``SRAM_CLOCK_ADVANCE`` (40 ps) ahead of the mean
arrival at the registers that drive the SRAM, at the slow corner.

The advance serves the SRAMs' hold time. Their 50 ps hold, 55 ps derated,
and the 8 ps hold uncertainty ask for 63 ps between the SRAM's clock edge
and the first change at its inputs. A scan flop beside the SRAM gives 30 to
40 ps of clock to output at the fast corner, so with the clocks in step
each of the 1,636 macro inputs would need up to 33 ps of hold delay. The
advance takes that from the clock instead. It costs every path into an SRAM
the same time, and gives it to every path out of one (see Timing budgets).
Tree delays at the fast corner are about 0.56 times those at the slow, so
40 ps at the slow corner comes to about 22 ps at the fast, and hold repair
covers the rest on the few inputs whose driver sits close.

.. list-table:: Clock tree of run route9, extracted parasitics
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Insertion delay to the registers, mean (range)
     - 398.6 ps (385.7 to 416.0)
     - 224.1 ps (215.1 to 234.3)
   * - Skew between register clock pins
     - 30.3 ps
     - 19.2 ps
   * - SRAM clock ahead of its driving registers' mean
     - 30.4 to 49.8 ps
     - 20.9 to 26.9 ps
   * - Largest slew at a clock pin
     - 65.2 ps
     - 32.2 ps

The figures come from ``make clock-report`` on the final database.

The grade's tree (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's tree is built by script ahead of the tree builder, which then
only keeps it and propagates the clock (``flow/clock_trunk.tcl``, with the
cells set in ``flow/config_1200.mk``). Every register is four cells from the
clock mux:

- The clock port's buffer (BUFx16f) sits at the south pin and drives the
  mux, moved to the middle of the core and set to its SLVT cell.
- One BUFx24 trunk buffer beside the mux drives eight BUFx24 taps, each at
  the weighted centre of the clock gates and middle buffers that it drives.
  The trunk and tap nets reach no register, and route on M6 and M7.
- Each clock gate sits at the centroid of its cluster buffers and is sized
  by their number: ICGx2 for one, ICGx4 for up to three, ICGx8DC above. The
  736 registers behind no clock gate are grouped by place, up to 128 behind
  a BUFx8 middle buffer, which takes a clock gate's place in the tree.
- Each clock gate and middle buffer drives BUFx12f cluster buffers of up to
  24 registers, at most eight of them, each at the centroid of its
  registers.
- The ingress and ``s_axis_tready`` registers hang on a port tap of their
  own beside the mux, a BUFx2 that drives the wire to the west edge. Behind
  it sit their clock gate (ICGx4), or for the two of them behind no gate an
  HB4xp67 SLVT middle cell, a BUFx6f branch buffer for each of the two
  groups of them along the edge, and clusters of up to 16.
- Each SRAM hangs on the tree through a buffer of its own beside its clock
  pin, fed from a tap, middle or cluster net within 120 um (never the mux's
  own net) and sized among BUFx2 to BUFx10, whichever brings its clock
  nearest 40 ps ahead of its driving registers' mean at SS.

The sizes come from the trials of run record *r18* on the grade's placement.
A weak cell's delay falls more from SS to FF than a strong one's, and wire
delay does not fall at all, so the port tap's branch comes out after the
mean at SS and before it at FF, while the trunk and taps keep the mean. The
port tap's size sets where the port registers land: a BUFx24 there put them
40 to 70 ps ahead of the mean at both corners, a BUFx2 after it at SS and
ahead at FF. The branch buffers' size moves the two corners together.

.. list-table:: Release 2.1's tree, extracted parasitics (run r18, layout B4)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Insertion delay to the registers, mean (range)
     - 309.2 ps (282.3 to 356.1)
     - 196.8 ps (177.9 to 237.3)
   * - Skew between register clock pins
     - 73.7 ps
     - 59.4 ps
   * - Ingress and ``s_axis_tready`` registers from the mean
     - +12.0 to +20.8 ps
     - -14.6 to -9.8 ps
   * - SRAM clock ahead of its driving registers' mean
     - 35.4 to 48.8 ps
     - 15.6 to 62.1 ps
   * - Largest slew at a register clock pin, at a clock gate's clock pin
     - 120.4 ps, 183.6 ps
     - 56.6 ps, 107.6 ps

The register figure above includes the SRAMs' clock pins, of which the
slowest is fed by a BUFx2; at TT the slowest register clock pin has 42.4 ps
(sign-off's limit is 60 ps there).

Against the specification's aims for the grade (Release 2.1, below) the tree
misses the mean (260 ps at SS, 165 ps at FF), the skew (no more than
release 2.0's 46.0 and 32.6 ps) and, by up to 4.6 ps, the port registers'
range at FF (0 to -10 ps). ``make g1200-checks`` holds the tree to these
aims, so its clock report fails on them.

Routing
-------

Signals route on M2 to M7 and clock nets on M4 to M7. Global routing keeps a
quarter of the tracks of M2 to M4 back for the detailed router, which needs
spare tracks there to reach the cells' pins, and 0.15 of M5 to M7, which
carry long wires with few vias. With a quarter kept back on every layer,
global routing left M6 edges over capacity in the sequencer band, the only
row of cells that joins the west half of the die to the east half, and the
detailed router filled them with no violation. Keeping only 0.10 of M5 to M7
hid the demand rather than meeting it. In run route9 global routing ended
with one edge over its adjusted capacity, at (153.9, 70.7) um in the middle
of the band, where an M5, an M6 and an M7 VDD strap meet with their vias,
and detailed routing ended with no violation (run record *r08*).

Timing budgets
==============

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold also at
FF. Setup uncertainty is 30 ps and hold uncertainty 8 ps, so a register to
register path has 907.5 ps.

Port budgets
------------

The constraints give each port a delay outside the block, counted from the
mean clock arrival at the block's registers. The block has the rest of the
period, less the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 32 12 14 14 28

   * - Ports
     - Mode
     - Outside, max
     - Outside, min
     - Inside the block
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser`` in, ``s_axis_tready`` out
     - ``func``
     - 610 ps (65%)
     - 0
     - 937.5 - 610 - 30 = 297.5 ps
   * - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser`` out
     - ``func``
     - 420 ps (45%)
     - 0
     - 937.5 - 420 - 30 = 487.5 ps
   * - ``scan_in``, ``scan_out`` and every functional port
     - ``shift``
     - 1,000 ps (20%)
     - 0
     - 5,000 - 1,000 - 30 = 3,970 ps
   * - ``rst_n``
     - both
     - 0
     - 0
     - One period to the synchronizer, no hold check

The ingress ring stop registers nothing, which is why its side takes 65%.
In mode ``func`` the scan inputs are held low and the scan outputs carry
nothing that the system reads, and ``test_mode`` and ``scan_en`` are
constant in both modes.

Internal paths
--------------

The SRAMs' clock advance moves 40 ps at the slow corner from every path into
an SRAM to every path out of one. A path from one SRAM to another pays it at
the SRAM that captures and gets it back at the SRAM that launches, so it
gains nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Path
     - Budget
     - Derivation
   * - Ingress inputs, pin to first register
     - 297.5 ps
     - About 220 ps of wire after the port buffer and setup
   * - ``s_axis_tready``, register to pin
     - 297.5 ps
     - About 200 ps of wire after clock to output and the port buffer
   * - Egress outputs, register to pin
     - 487.5 ps
     - The port table above
   * - ``m_axis_tready`` to the output register enables
     - 487.5 ps
     - The buffer tree to about 260 enables takes about 300 ps at SS
   * - Hash loop stage
     - 907.5 ps
     - About 12 XOR levels and the loop mux, under the 5% derate
   * - XOR forward, bank read to result bank
     - 612.5 ps
     - 907.5 less 240 ps derated macro clock to output and 55 ps derated
       setup, for the bypass select, the XOR and the wire. The read data
       pins lie up to 84 um from the sequencer band.
   * - Issue, instruction register to bank address
     - 812.5 ps
     - 907.5 - 40 less 55 ps derated macro setup, for clock to output,
       scoreboard, conflict and stall logic

This table first gave the XOR forward path 652.5 ps. That figure credited
the clock advance once, to the read bank, and left out that the result bank
is clocked as early, so the path has 40 ps less than it showed.

Two of these paths are fixed by the architecture. The XOR forward path
(address compare, select and XOR) must fit in one cycle, and the four-cycle
pass of two rounds leaves the S-box logic and loop mux close to the period.
The issue path is the likeliest control path to need more room. If it misses,
a pre-decode stage goes in front of issue, which adds a cycle of instruction
latency and leaves the issue rate unchanged. It has not been needed.

Cell count and threshold voltage
================================

SLVT cells may make up at most 32% of the cells, and LVT cells are
unrestricted. The SLVT share goes first to the hash loop, the XOR forward
path and the issue path. Run route9 uses 2,039 SLVT cells, 4.41% of its
46,233 logic cells.

The cells were counted at first synthesis and first placement for both
values of ``ROUND_UNITS``, which was to be set to the value whose placed
count, with clock tree and hold buffers, came nearest 50,000. Two round units
gave 39,214 synthesized cells and one gave 34,860 (run record *r01: trial
synthesis and round units*), so ``ROUND_UNITS`` is 2, as planned. The frozen
RTL synthesizes to 39,882 cells. With the chains restitched along the clock
tree the hold cells fell from 7,039 to 1,024, and run route9 places 46,233
cells, below the 50,000 of the specification's scope. No logic is added to
make up the count.

Performance targets
===================

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Target, R = 2
     - Design, R = 2
     - Target, R = 1
     - Design, R = 1
   * - AND interval, with independent XORs between, in cycles
     - 20
     - 20
     - 40
     - 40
   * - AND latency, operand read to result readable, in cycles
     - at most 28
     - 27
     - at most 46
     - 45
   * - Dependent XOR, issue to issue, in cycles
     - 1
     - 1
     - 1
     - 1
   * - Label interval while expanding, in cycles
     - 5
     - 5
     - 10
     - 10

The AND interval leaves room for 40/R - 1 independent XORs between two ANDs,
one a cycle. The latencies come from the slot calendar. *Neversink-GCE engine
interface* (Performance figures) defines how the testbench measures each
figure at the ports.

Release 1.1: correction order check
===================================

Release 1.1 adds ``ERR_CORRECTION_ORDER`` (*Neversink-GCE engine interface*,
Correction order) as a functional ECO on the routed release 1.0 layout. The
RTL, model and testbench change is ``eco/correction_order.patch``, which
``make`` applies to a copy of the release 1.0 sources under ``build/eco1``.
Release 1.0 itself is rebuilt from the unchanged sources.

Where the check sits
--------------------

The ingress counts C and checks the instructions against it at the head,
where both kinds of beat are accepted:

- ``correction_closed`` registers the take of a correction's beat 63, and
  ``corrections`` (9 bits, wrapping) adds it one cycle later. The count at
  the head is ``corrections + correction_closed``, so an instruction beat
  accepted in the next cycle already sees the correction. Registering the
  take keeps the count off the head's take decision, which arrives about
  200 ps before the end of the cycle in release 1.0.
- Each of the eight slots of the head beat gets an order flag when it holds
  an evaluator INPUT with [17:16] = 0 and ((j[15:7] - C) mod 512) < 256.
- The flags travel with their beat through the two-entry instruction FIFO
  (``ins_first_order``, ``ins_second_order``), and the flag of the slot that
  leaves is ORed into bit 16 of ``ins_word``.

The sequencer weighs the flag at issue, after the window check. A flagged
evaluator INPUT reads the reorder status as refused unless the status is
the window error, so it never takes a label and fails once its status is
known. The error select gives ``ERR_OT_WINDOW`` first, then
``ERR_CORRECTION_ORDER``, then ``ERR_OT_CONSUMED``. The record's word has
bit 16 cleared, and the sequencer's own format check reads bit 17 alone.

Netlist change
--------------

The ECO (``eco/eco1.tcl``) starts from release 1.0's final database and
finds every object by query. The new logic is written once more at the cut
of the release 1.0 netlist (``eco/eco1_logic.sv``): its inputs are register
outputs and inputs of that netlist and its outputs take over a few loads.
Synthesis maps it on its own with input delays taken from the release 1.0
layout (``eco/eco1_logic.sdc``), and the script adds its cells and rewires
these loads:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Existing pin
     - New driver
   * - D of ``u_ingress.ins_word[16]``
     - The old D ORed with the selected order flag
   * - Every reader of ``u_reorder.ot_status[1:0]`` except the scan path
     - The status as the issue stage weighs it
   * - D of ``u_sequencer.execute_error_code[3:1]``
     - Code 9 in place of code 7 for a flagged INPUT
   * - The egress record's bit 48, at the gate that reads
       ``u_sequencer.issue_word[16]``
     - Bit 16 cleared for an evaluator INPUT
   * - The gate that reads ``u_sequencer.decode_word[16]`` for the format
       check
     - A tie-high cell, so that bit 16 reads as zero

The signoff command's equivalence check proves the result equal to the
synthesized changed RTL, register by register.

Budgets
-------

The plan allowed at most 500 added cells, no start cell moved or removed and
at most 1,000 rerouted nets, and the ECO configuration holds these as goals.
The cell budget covers the new logic as first estimated (26 flops, eight
9-bit compares of about 18 cells each, the counter and the FIFO muxes, about
230 cells), four scan inverters, and up to 250 hold and repair buffers. The
net budget covers one new net for each added cell (500), the existing nets
that gain or lose a pin (112 head bits, 30 register pins and 30 scan links),
and as many again for neighbours that the router moves out of the way.

The issue path is the one that the plan names as the likeliest to need room.
Its start is the reorder status register, whose readers now see one more
gate. In the ECO's own extraction the worst path from ``ot_status[0]`` had
+181.5 ps before the change and +146.2 ps after, and from ``ot_status[1]``
+250.2 ps before and +171.6 ps after (run r12). The design's worst path stays
elsewhere.

Scan chains
-----------

Chains 1 to 15 held 833 flops behind their own output inverter and chain 0
held 834. The 26 new flops go in as eleven pairs and four single flops, one
segment on each of chains 1 to 15, at the register nearest to the segment.
Every chain then holds 834 or 835 flops. Each single flop brings an inverter
of its own, so no chain changes the polarity of its scan output.

Release 2.0: the 1,200 MHz grade
================================

On cards with LPDDR5X-9600 the memory fabric's command clock runs at
1,200 MHz, and release 2.0 runs the engine on that clock, so the engine
still needs no clock crossing. Release 2.0 is the RTL of release 1.1, with
``eco/correction_order.patch`` applied, laid out afresh at a period of
0.8333 ns. An engine then garbles 60 million AND gates a second, or expands
240 million labels a second, 12.5% more than at 1,066.7 MHz. Releases 1.0
and 1.1 do not change, and ``make`` still rebuilds both.

What stays and what changes
---------------------------

The function, the cycle counts and the interface are those of release 1.1.
The testbench, the reference model, the AES vectors and the correction order
patch are locked, so the grade must pass release 1.1's testbench as it
stands. Every target of the specification except the clock still holds, at
the same corners, uncertainties, threshold voltage cap, layer stack, grid
track limit, drop limit and cycle counts. ``ROUND_UNITS`` stays at 2,
because one round unit would halve the throughput.

The grade takes release 1.1's place in the chip. The die (232.848 by
167.67 um), the pins with their layers, positions and order, and the feed
points are those of release 1.1. The grade's sign-off configuration
(``signoff/gce_engine_1200.toml``) takes release 1.1's final layout as its
frozen start and holds the pins, the pin order and the outline to it. The
modes, the clocks, the 16 scan chains and the pin edges are unchanged.

The period of ``clk`` changes, and with it the whole layout. The grade runs
from synthesis at 0.8333 ns through floorplan, placement, clock tree,
routing, the timing ECO stage, GDS and views in ``build/g1200``, with the
``g1200-`` steps of ``make`` and ``make g1200-signoff``. It is a new layout,
not an ECO, and keeps no cell of release 1.1's placement. Its limits are
``signoff/gce_engine_1200.limits.toml``.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
   * - ``clk``
     - 0.8333 ns (1,200 MHz)
     - ``func``
   * - ``scan_clk``
     - 5.0 ns (200 MHz)
     - ``shift``

The delays outside the block stay at release 1.1's values in picoseconds
and are not scaled with the period, because the ring stop and the fabric's
wires do not get faster with the clock. At 833.3 ps they take 73% and 50%
of the period.

.. list-table::
   :header-rows: 1
   :widths: 32 12 14 14 28

   * - Ports
     - Mode
     - Outside, max
     - Outside, min
     - Inside the block
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser`` in, ``s_axis_tready`` out
     - ``func``
     - 610 ps (73%)
     - 0
     - 833.3 - 610 - 30 = 193.3 ps
   * - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser`` out
     - ``func``
     - 420 ps (50%)
     - 0
     - 833.3 - 420 - 30 = 383.3 ps
   * - ``scan_in``, ``scan_out`` and every functional port
     - ``shift``
     - 1,000 ps (20%)
     - 0
     - 5,000 - 1,000 - 30 = 3,970 ps
   * - ``rst_n``
     - both
     - 0
     - 0
     - One period to the synchronizer, no hold check

Budgets
-------

A register to register path has 833.3 - 30 = 803.3 ps. The other budgets
follow as in Timing budgets. The SRAMs' derated clock to output (240 ps) and
setup (55 ps) do not scale with the period. The clock advance of 40 ps
serves the SRAMs' hold, which does not depend on the period either, so it
stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Path
     - Budget
     - Derivation
   * - Hash loop stage, register to register
     - 803.3 ps
     - 833.3 less 30 ps of setup uncertainty
   * - Ingress inputs, pin to first register
     - 193.3 ps
     - The port table above
   * - ``s_axis_tready``, register to pin
     - 193.3 ps
     - The port table above
   * - Egress outputs, register to pin
     - 383.3 ps
     - The port table above
   * - ``m_axis_tready`` to the output register enables
     - 383.3 ps
     - The port table above
   * - XOR forward, bank read to result bank
     - 508.3 ps less the spread of the banks' clock advances
     - 803.3 less 240 ps derated macro clock to output and 55 ps derated
       setup
   * - Issue, instruction register to bank address
     - 708.3 ps
     - 803.3 - 40 less 55 ps derated macro setup
   * - Scan shift, any path
     - 3,970 ps
     - Unchanged

The XOR forward path gets nothing from the advance, since its read bank and
its result bank are both clocked early. Where the result bank is clocked
further ahead than the read bank, the difference comes off the 508.3 ps,
and retuning the advance does not help. Release 1.1's tree put the SRAM
clocks 30.4 to 49.8 ps ahead of their drivers at the slow corner (run
route9), so the spread can cost up to 19.4 ps.

Paths short of their budget
---------------------------

Four paths used more in release 1.1 than the grade allows them. The figures
come from release 1.1's sign-off (run r13) and its port figures in
*Integration notes* (Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - Used in release 1.1
     - Budget
     - Short by
   * - Ingress inputs
     - 273.9 ps, the design's worst path
     - 193.3 ps
     - about 80 ps
   * - ``s_axis_tready``
     - about 214 ps
     - 193.3 ps
     - about 21 ps
   * - ``m_axis_tready``, with the BUFx4 driver
     - about 426 ps
     - 383.3 ps
     - about 43 ps
   * - XOR forward
     - at most 588.9 ps
     - 508.3 ps less the spread
     - up to about 80 ps

The fixes planned for them are physical:

- Every ingress input feeds one register with no logic in front, so only
  placement and the clock can close it. Each input register is placed at
  its own pin with its port buffer beside it, and the clock tree reaches
  these registers near the mean arrival from which the port budget counts.
  The pins do not move.
- The ``s_axis_tready`` register and its port buffer are placed at its pin
  in the same way.
- The ``m_axis_tready`` buffer tree is built of SLVT cells and follows the
  output register, which runs along the east pins. If the path is still
  short, the egress output becomes a two-entry buffer. ``m_axis_tready``
  then drives only the buffer's pointer and valid flops, and the data
  leaves through a select of two registers. That is an RTL change under the
  rule in RTL changes below.
- The architecture fixes the XOR forward path at one cycle. Its bypass
  select, its XOR and the up to 84 um of wire from the read data pins to the
  sequencer band take SLVT cells first, and the clock tree keeps the banks'
  advances close to each other.

The other paths keep room, from the same figures. The issue path keeps
about +42 ps, the egress outputs about +39 ps, and scan shift kept +3.56 ns
in release 1.1. The hash loop's worst path was not recorded in release 1.1,
and the four cycles of a two-round pass leave its S-box logic and loop mux
close to the period.

Threshold voltage
-----------------

The cap of 32% allows about 14,900 SLVT cells in a layout of about 46,500
cells. Release 1.1 used 2,039, 4.41% (run r13). SLVT cells go first to the
XOR forward path and the hash loop, then to the issue path, the
``m_axis_tready`` tree and the port registers. Hold does not depend on the
period, but SLVT cells are also faster at the fast corner, so hold repair
grows where they sit.

Power and drop
--------------

At the workload release 1.1 draws 70.3 mW in sign-off's power figures:
clock 1.9, sequential 4.3, combinational 4.9 and macro 59.2 mW, the macro
figure being the SRAMs' own Liberty power (33.2 mW) and the 26 mW of the
memory table (run r13). The power that follows the clock (everything but
the 26 mW) scales to about 49.8 mW, and the added SLVT cells leak more, so the plan's
estimate for the grade is 77 to 80 mW. That is 110 to 114 mA on each rail,
9 to 14% more current than release 1.1. The static drop rises about in
step, from 2.34% to about 2.6% on VDD at tile buffer 1 and from 1.93% to
about 2.1 to 2.2% on VSS, inside the 3% of the specification.

If the block's grid has to be strengthened, only M6 has room. M5 already
takes 28.3% of its tracks, and its next width would take 35.6%, while M6
takes 22.3% (Power grid). The chip's share of the drop at the grade's
current is given in *Integration notes* (Release 2.0: the 1,200 MHz grade).

RTL changes
-----------

The grade keeps release 1.1's function, and the locked testbench must pass
on it unchanged. The RTL changes only for a path that placement, sizing,
threshold voltage and the floorplan were seen not to close, and a run
record must name that path with its slack. The change is a patch of its
own, applied after the correction order patch, and the frozen RTL and that
patch stay as they are. Two such changes are foreseen. A pre-decode stage
in front of issue adds a cycle of instruction latency and leaves the issue
rate and the AND latency unchanged. The two-entry egress output is the
fallback for ``m_axis_tready``.

Results
-------

The grade closed without an RTL change: placement, sizing, threshold
voltage and the floorplan closed every path, so neither the pre-decode stage
nor the two-entry egress output was needed. The table gives the worst path
of each group at slow corner in mode func, first at detailed placement with
release 1.1's settings (trial 1 of run r14, ideal clocks, before the first
change), then on the grade's final layout as sign-off reads it (OpenROAD's
extraction and OpenSTA, ``make GRADE=1200 path-groups-final``, run r16).

.. list-table::
   :header-rows: 1

   * - Group
     - Budget
     - At placement, before the first change
     - Final layout
   * - Ingress inputs
     - 193.3 ps
     - +4.7 ps
     - +1.0 ps
   * - ``s_axis_tready``
     - 193.3 ps
     - +76.0 ps
     - +61.5 ps
   * - Egress outputs
     - 383.3 ps
     - +107.2 ps
     - +115.5 ps
   * - ``m_axis_tready``
     - 383.3 ps
     - +113.0 ps
     - +23.2 ps
   * - XOR forward
     - 508.3 ps less the spread
     - +51.0 ps
     - +46.6 ps
   * - Hash loop
     - 803.3 ps
     - +62.9 ps
     - +34.6 ps
   * - Issue
     - 708.3 ps
     - +158.8 ps
     - +127.7 ps

Three of the four paths that release 1.1's figures put short came out with
room. The release 1.1 figures bounded them from above, and the grade's
synthesis at 833.3 ps mapped their logic faster. The ingress inputs were the
binding path, as planned. With the registers at their pins the data path
fits easily at SS, but the 5% derates on about 440 ps of clock latency take
about 59 ps from setup at SS and 33 ps from hold at FF, because the input
delay counts from the reference register's clock and the ingress registers
sit behind their clock gate. The window between setup at SS and hold at FF
is a few ps for each register. The timing ECO closes it with SLVT port
registers, delay cells of every threshold and a last stage that swaps
thresholds on the ingress input paths as sign-off reads them (run r14).

SLVT cells make up 4.04% of the standard cells (1,913 of 47,357), well
under the cap. The grade draws 75.6 mW at the workload, under the plan's
estimate, and drops 2.51% (17.6 mV) on VDD and 2.08% (14.5 mV) on VSS
(run r16), so the grid of release 1.1 stands unchanged.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Records
   * - r14
     - Trial placement of the grade, with the slack of each path group at
       placement, and the trials of the timing ECO
   * - r15
     - Correlation of the flow's timing with sign-off on a routed layout
   * - r16
     - Sign-off of the grade
   * - r17
     - Release 2.0, a clean build and the release run

Release 2.0 is the grade at ``SIGNOFF PASS``, from a clean ``make signoff``
that also rebuilds and signs off releases 1.0 and 1.1, and a clean release
run.

Release 2.1: the grade with the chip's margins
==============================================

Release 2.0 closed its ingress inputs with +1.7 ps of setup at SS and
+3.6 ps of hold at FF, and its timing ECO kept 3 ps of hold in hand.
Releases 1.0 and 1.1 kept 8 ps, because the chip's flat timing reads hold
inside a block 4 to 6 ps worse than the block's own timing. Release 2.1 is
the grade laid out again from release 2.0's placement on a clock tree
designed for the ingress window (Clock tree, The grade's tree), so that the
block keeps 8 ps of hold at every endpoint, in both modes and at every
corner, in sign-off's own reading. Its function, RTL, period, port delays,
outline, pins, pin order, feed points, grid and testbench are release
2.0's, and the grade's limits gain two goals: ``hold_slack_ns`` of at least
0.008 and ``power_mw`` of at most 75.7.

The window
----------

Every ingress input feeds its register through its port buffer, with hold
delay where needed. Its input delay counts from the mean clock arrival at the
registers through a reference register, whose clock path shares only the
first stages of the tree with the ingress register's, so the 5% derates act
on almost the whole insertion delay of both. With the mean insertion delay
M at a corner, the port register's own arrival M + o, and the data delay d:

- setup slack at SS = 833.3 - 30 - 610 + 0.95 (M + o) - 1.05 M - d(SS) -
  setup time = 193.3 - 0.1 M + 0.95 o - d(SS) - setup time
- hold slack at a corner = d - 1.05 (M + o) + 0.95 M - 8 - hold time =
  d - 0.1 M - 1.05 o - 8 - hold time

.. list-table::
   :header-rows: 1

   * - Term
     - Release 2.0 (run r16)
     - Release 2.1 (run r18)
   * - M at SS, derate cost 0.1 M
     - 370.0 ps, 37.0 ps
     - 309.2 ps, 30.9 ps
   * - M at FF, derate cost 0.1 M
     - 212.4 ps, 21.2 ps
     - 196.8 ps, 19.7 ps
   * - o at SS, setup it gives (0.95 o)
     - -4.9 to +4.2 ps, -4.7 to +4.0 ps
     - +12.0 to +20.8 ps, +11.4 to +19.8 ps
   * - o at FF, hold it gives (-1.05 o)
     - -4.6 to +5.5 ps, +4.8 to -5.8 ps
     - -14.6 to -9.8 ps, +15.3 to +10.3 ps

The shorter tree gives 6.1 ps of setup at SS and 1.5 ps of hold at FF. The
port tap gives far more: the port registers now come out 12 to 21 ps after
the mean at SS and 10 to 15 ps before it at FF, which adds 11 to 20 ps of
setup at SS and 10 to 15 ps of hold at FF at once. A late offset made by a
cell shrinks at FF, where one made by wire would not. The price is hold at
SS, where the same offset costs 1.05 o: the ingress paths now take their
hold delay for SS, and setup at SS pays for it out of the window that the
offsets opened. The setup and hold figures in the table are the offsets'
share alone; the reference register that each session's constraints choose
is not the mean register, and moves the port budgets by a few ps.

Margins and flow
----------------

- Hold repair keeps 10 ps in hand after the tree and the timing ECO 8 ps,
  as release 1.0's flow does (release 2.0 kept 3 ps in both).
- The timing ECO's ingress hold step aims at 9 ps in the router's reading.
- The tuning stage times the ingress paths on OpenROAD's extraction and
  OpenSTA, one corner a session, and chooses threshold swaps for setup at
  every corner of at least +1.7 ps and hold at every corner of at least
  9 ps, reading a register's hold as the lesser of its data pin's and its
  scan input's. It then reads the ingress registers in both modes at SS,
  TT and FF. The router's own reading differs from sign-off's by up to
  13.5 ps of hold on these paths (run r18, layout B), because each session
  of the constraints chooses its own reference register, so no margin in
  the router's reading alone would do.
- The timing ECO gives spare setup slack back for power by thresholds of
  the same footprint, keeping 10 ps of setup in the router's reading
  (``flow/eco_recover_vt.tcl``).

Results
-------

.. list-table:: Release 2.1 against release 2.0, sign-off's figures
   :header-rows: 1

   * - Figure
     - Release 2.0 (run r16)
     - Release 2.1 (run r18, layout B4)
   * - Setup, mode func, SS / TT / FF
     - +1.7 / +59.0 / +93.1 ps
     - +3.7 / +49.7 / +76.2 ps
   * - Hold, mode func, SS / TT / FF
     - +24.2 / +13.5 / +3.6 ps
     - +15.2 / +15.0 / +9.3 ps
   * - Hold, mode shift, SS / TT / FF
     - +24.2 / +13.5 / +4.7 ps
     - +17.6 / +15.0 / +9.3 ps
   * - Worst ingress input, setup at SS / hold at SS / hold at FF
     - +1.7 / not read / +3.6 ps
     - +3.7 / +15.2 / +19.2 ps (FF in the tuning stage's reading)
   * - Mean insertion delay, SS / FF
     - 370.0 / 212.4 ps
     - 309.2 / 196.8 ps
   * - Skew, SS / FF
     - 46.0 / 32.6 ps
     - 73.7 / 59.4 ps
   * - Port registers from the mean, SS / FF
     - -4.9 to +4.2 / -4.6 to +5.5 ps
     - +12.0 to +20.8 / -14.6 to -9.8 ps
   * - SRAM clock advance, SS
     - 30.5 to 52.3 ps
     - 35.4 to 48.8 ps
   * - Power (clock, sequential, combinational, macro)
     - 75.6 mW (2.1, 4.8, 5.4, 63.2)
     - 76.2 mW (2.4, 4.9, 5.7, 63.2)
   * - Drop, VDD / VSS
     - 2.51% / 2.08%
     - 2.52% / 2.09%
   * - Placed cells, hold cells among them, SLVT share
     - 47,357, 1,467, 4.04%
     - 47,243, 1,416, 0.99%
   * - Global route, edges over adjusted capacity
     - 13 (14 in run r16's count)
     - 19

The hold goal is met at every endpoint, and the ingress window that release
2.0 closed with a few ps now has room on both sides. The power goal is
missed by 0.5 mW, and the tree misses its aims on the mean, the skew and
the port registers' range at FF; each stands in ``tb/pending`` with its
attempts and cause, so release 2.1 is not signed off. No RTL change was
made: the clock report finds no clock gate behind another, and the
ingress registers' extra depth in release 2.0 was the tree builder's.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Records
   * - r18
     - The designed tree: the before figures, the trials at placement, the
       layouts A to B4, sign-off of layout B4
   * - r19
     - Release 2.1: a clean build of the three releases and the release run

Release 2.2: the grade's SRAM clocks gated by their access enables
===================================================================

Release 2.1 keeps 8 ps of hold at every endpoint but draws 76.2 mW at the
workload against the grade's goal of 75.7 mW, and 108.8 mA a rail where the
chip's grid was sized for release 1.1's 100.4 mA. Release 2.2 gates each
SRAM's clock by its own access enable, as a power ECO on release 2.1's
routed database. Function, placement, tree, closure, outline, pins, pin
order, feed points, grid, limits and the testbench are release 2.1's.

The SRAMs' clock power
----------------------

Of release 2.1's 63.2 mW of macro power, 37.2 mW is the SRAM views' own and
26 mW the memory table's fixed figure. Each of the three SRAM views charges
1.345 energy units at every rising and every falling edge of its clock pin,
with no condition on ``ce_in``, so the eleven macros draw 3.23 mW each,
about 35.5 mW in all, whether or not they are accessed. The cells' 12.9 mW
could give back a few tenths of a mW at most (release 2.1's three attempts
are in ``tb/pending``). A macro whose clock is gated draws its clock-pin
power only on the cycles with ``ce`` high.

Every figure in this section that rests on the SRAM views' clock-pin power
is an estimate: a compiled memory that gates its own clock when disabled
would save less than the views say.

Enable duty
~~~~~~~~~~~

``make sram-duty`` counts, over whole runs of the engine bench at
0.8333 ns, the cycles in which each wrapper's ``ce`` is high, stall cycles
included (run r20, release 1.1's RTL; the patched RTL gives the same
counts):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Workload
     - Backpressure
   * - seeds
     - 10.4%
     - 9.9%
   * - tile0 and tile1 (one enable)
     - 20.6%
     - 22.4%
   * - tile2 and tile3 (one enable)
     - 19.4%
     - 7.0%
   * - bank0 / bank1 / bank2 / bank3
     - 19.5 / 19.8 / 16.1 / 19.5%
     - 19.9 / 20.6 / 18.4 / 19.5%
   * - reorder0 and reorder1
     - 6.5%
     - 2.6%

A label bank's ``ce`` stays high while an instruction waits at issue with
its operands in the banks, because ``ls_enable`` carries none of the fire
terms; the counts include those cycles. The enable is not narrowed to the
fire terms, because that would lengthen the enable path, which is the one
that binds below.

The change
----------

The RTL change is a patch of its own, ``eco/sram_clock_gate.patch``, applied
after the correction order patch to the grade's own copy of the sources:
each SRAM wrapper gains a ``gce_clock_gate`` between its clock input and the
macro's clock pin, enabled by the ``ce`` that drives ``ce_in``, with the
unit's ``scan_en`` as test enable, so scan shift clocks the SRAMs as
before. A macro that sees no edge keeps its last read data on ``rd_out``,
where the model of an edge with ``ce_in`` low gives unknown data; every
consumer samples read data only in the cycle after an edge with ``ce``
high, and the locked testbench passes unchanged on the patched RTL and on
every netlist. Releases 1.0, 1.1 and 2.1 keep their sources.

The enable budget at the gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The enable is timed at the gate's own clock pin, which is ahead of the
SRAM's clock pin by the gate's delay, and against the gate's own enable
setup, which for the sizes that drive an SRAM pin is larger than the
SRAM's at ``ce_in``. The ECO budgets each enable at its gate from the kit's
timing tables for the size it chose, reading the enable's slack at the gate
after sizing, and gives thresholds of the same footprint back to an
enable's logic where it reads less than 10 ps. Release 2.1's ``ce_in``
slacks at SS were 67.9 (tile1) to 289.8 ps (bank2), and no enable needed a
threshold back. On the final layout each enable has 26.9 (reorder0) to
63.3 ps (reorder1) less at its gate than at ``ce_in``, and keeps 57.4
(reorder0) to 246.8 ps (bank2) at the gate at SS (run r20).

The ECO
~~~~~~~

``eco/sram_clock_gate.tcl`` runs on release 2.1's final database and finds
every object by query. Each SRAM's clock buffer of release 2.1 stays where
it is, with its feed net and its load on that net; the gate goes behind it,
between the buffer's output and the macro, so no register's clock and no
tap's load changes by a cell. (Gates put in the buffers' places loaded the
taps with their larger clock pins and moved the port registers and the
reference register of the port budgets: run r20, layout A.) The ECO then
sizes each gate and its threshold from a table of the kit's gates, ordered
by their SS delay into an SRAM pin, so that the SRAM's SS clock arrival
stays within 2 ps of release 2.1's; where even the fastest gate leaves an
SRAM late, its buffer takes the next faster threshold of the same
footprint, unless the buffer's feed also carries the ingress input
registers' clock gate, whose tap sets the ingress window. Setup and hold
are repaired with release 2.1's margins (2 ps, 8 ps) on the nets into the
macros and the gates alone, with every start cell and every other net held,
so that no path the ECO did not touch gains a buffer.

The gates' sizes: ICGx8DC SLVT for seeds, tile0, tile1, tile3, bank0,
bank2 and bank3, ICGx6p67DC SLVT for bank1, ICGx5 SLVT for reorder0, ICGx4
LVT for tile2 and ICGx3 LVT for reorder1. Six SRAM buffers (seeds, tile0,
tile3, bank1, bank2, bank3) take SLVT in place of LVT; no start cell is
moved or removed, so the ``[frozen]`` table of ``gce_engine_1200_eco1``
lists no exception.

The ECO reroutes the nets at the SRAM clock buffers, and the port tap,
which feeds three of them, lost 0.4 fF of coupling: the ingress registers'
clock came 1.4 ps earlier at SS, and sign-off read the worst ingress setup
at +1.8 ps (run r20, layout D). Release 2.1's ingress tuning stage then runs
again on the ECO's database, aiming at release 2.1's +3.7 ps plus the
stage's measured 0.82 ps over sign-off's reading (4.6 ps), and chooses 23
threshold swaps of the same footprint on the ingress input paths.

Advance and the label banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM's clock stays 30 to 55 ps ahead of its driving registers' mean at
SS: 31.9 (tile3) to 46.6 ps (tile2), against release 2.1's 35.4 to
48.8 ps. The four label banks keep their SS arrivals within 3 ps of release
2.1's (bank0 +0.3, bank1 +0.2, bank2 -1.6, bank3 -1.5 ps), because the XOR
forward path, from one bank's read data into another's write data, pays
for any spread among them. It has +8.6 ps against release 2.1's +10.2 ps:
the gate is a stage of the capture clock that the launch bank does not
share, and the 5% derates act on it.

Results
-------

.. list-table:: Release 2.2 against release 2.1, sign-off's figures unless the row says otherwise
   :header-rows: 1

   * - Figure
     - Release 2.1 (run r18, layout B4)
     - Release 2.2 (runs r20 and r21, layout E)
   * - Setup, mode func, SS / TT / FF
     - +3.7 / +49.7 / +76.2 ps
     - +3.9 / +49.7 / +73.8 ps
   * - Hold, mode func, SS / TT / FF
     - +15.2 / +15.0 / +9.3 ps
     - +16.0 / +15.0 / +9.3 ps
   * - Hold, mode shift, SS / TT / FF
     - +17.6 / +15.0 / +9.3 ps
     - +18.4 / +15.0 / +9.3 ps
   * - Worst ingress input, setup at SS / hold at SS
     - +3.7 / +15.2 ps
     - +3.9 / +16.0 ps
   * - Worst enable at SS (path groups): ``ce_in`` / at the gate
     - +67.9 ps (tile1) / no gate
     - +84.3 ps (reorder0) / +57.4 ps (reorder0)
   * - XOR forward at SS (path groups)
     - +10.2 ps
     - +8.6 ps
   * - SRAM clock advance, SS / FF
     - 35.4 to 48.8 ps / not read
     - 31.9 to 46.6 / 7.9 to 57.0 ps
   * - Mean insertion delay, SS / FF
     - 309.2 / 196.8 ps
     - 309.1 / 196.7 ps
   * - Skew, SS / FF
     - 73.7 / 59.4 ps
     - 68.8 / 55.1 ps
   * - Largest clock pin slew at SS, register or SRAM / clock gate
     - 120.4 / 183.6 ps
     - 82.0 / 180.4 ps
   * - Power (clock, sequential, combinational, macro)
     - 76.2 mW (2.4, 4.9, 5.7, 63.2)
     - 46.2 mW (2.3, 4.8, 5.6, 33.4), an estimate
   * - Drop, VDD / VSS
     - 2.52% / 2.09%
     - 1.44% / 1.16%

The power, drop and timing figures of release 2.2 are layout E's, from
its sign-off in the release's clean build (run r21), where power and drop
read as on layout D (run r20); E differs from D by 23 threshold swaps on
the ingress input paths. The saving is 30.0 mW, of which the SRAMs' Liberty power gives
29.8 mW, 37.2 down to 7.4 mW. The grade now draws less than release 1.1's
70.3 mW, so the rails carry less than the 100.4 mA for which the chip's grid
was sized (the integration notes give the figures). Setup, hold and the
ingress keep release 2.1's room and the advance stays in its window; the
tree's three aims stay missed, as in release 2.1, and stand in
``tb/pending`` with release 2.2's figures.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Records
   * - r20
     - The before figures, the trial read by sign-off's power check,
       layouts A to E, sign-off of layout D and the timing checks of E
   * - r21
     - Release 2.2: a clean build of the four releases and the release run

Release 2.3: spare cells in the grade
=====================================

Release 2.2 holds no spare cell, so any later change to the grade would need
every mask again. Release 2.3 adds 48 spare modules to release 2.2's routed
layout, as an ECO on its final database, so that a later change can be made
in the metal layers and vias alone on release 2.3's base layers. Function,
RTL and its two patches, constraints, the place of every existing cell,
tree, SRAM clock gates, outline, pins, pin order, feed points, grid, limits
and the testbench are release 2.2's. Release 2.3 itself is an all-layer
release, because the spares are new cells.

The module
----------

A module is 17 cells and 2 ties placed together, all LVT, the faster of the
two thresholds that most of the grade's logic uses, so that a late path
through a spare is no slower than the logic around it. The gates are x1,
because the flow bars the kit's ``xp`` cells.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - What a change uses them for
   * - SDFHx1
     - 2
     - a register, the grade's own scan flop
   * - NAND2x1, NOR2x1
     - 2 each
     - any two-input function, with the inverters
   * - NAND3x1, NOR3x1
     - 1 each
     - a three-input decode
   * - AOI22x1
     - 2
     - a 2:1 multiplexer, with an inverter
   * - OAI22x1
     - 1
     - the AND-OR of a compare
   * - XOR2x1, XNOR2x1
     - 1 each
     - one bit of an equality or a counter
   * - INVx2
     - 2
     - polarity
   * - BUFx4
     - 2
     - a long new net, or hold delay
   * - TIELOx1, TIEHIx1
     - 1 each
     - the module's tied inputs now, and a changed input's constant later

Every gate input and both registers' D pins are on the module's TIELO net.
Gate outputs and the TIEHI output are open. Instances are named
``spare_<unit>_<NN>_<cell>`` (for example ``spare_hash_03_nand2_1``), so
that the configuration, the spare report and a change can name them.

Count and spread
----------------

The 48 modules, 912 cells, are placed so that no logic cell lies farther
than 25 um (Manhattan) from a module's centre, the mean of its cells'
centres, which keeps a new net of a later change to about 25 um of wire.
The SRAM pin channels are covered too. The plan (``eco/spare_plan.py``)
covers every 2 um bin of logic within 23 um, leaving 2 um for the
legalizer: 46 centres do it, and the other two go where the cells lie
farthest from a centre. It keeps out the ingress port register column
along the west edge (5 um tiles), the gcells whose global-route edges are
over capacity in release 2.2, and the macros. Each centre then takes the
unit that most of the cells within 12 um of it belong to, as near the
units' shares as those cells allow. The shares are in proportion to the
units' cells, with the sequencer and the ingress at twice theirs and each
unit at least two. The count by unit and the measured distance are in
*Release 2.3's figures* below.

Registers of the modules
------------------------

A register that a change takes into use must have a running clock without a
new tree cell, so both of a module's registers are clocked now, from an
ungated net of the register tree. A register behind a clock gate could not
be proved constant by the equivalence check, and the clock gates' input nets
are the trunk's taps, whose pins read up to 89 ps at TT against the 60 ps
clock pin limit (run r22, trial). The clock comes from, in this order:

#. the nearest ungated leaf within 15 um whose pins read at most 56 ps at
   TT in release 2.2, one module a leaf;
#. else the nearest ungated net above the leaves within 15 um, pins at
   most 45 ps, two modules a net;
#. else the nearest of either within 60 um;
#. else the nearest leaf, which then takes a second module.

The port tap and all below it, the SRAM clock buffers' nets and the trunk
are never used. Only 30 ungated leaves exist, in three zones of the die,
and 2% of the logic lies farther than 40 um from every ungated net, so 17
stubs run longer than 15 um (*Release 2.3's figures*). The stub lengths here
are the plan's. The spare report gives each module's stub as an estimate
only: the Manhattan distance from the module's centre to the nearest other
cell on its clock net, not the routed wire, so its figures differ from the
plan's (52.1 um at most, against 55.1 um).

Both registers of a module are stitched as a pair into one link of one
chain, three modules a chain, so every chain grows by six flops, the chains
keep their difference of one flop, and every ``scan_out`` keeps its
polarity. The chains are assigned by count first: a matching gives each
chain exactly three modules at the least total distance from the modules to
their links. A link's scan input net is most often the source flop's own
output, which then branches to the module, so a link farther than 8 um
from the module counts five times its distance, and only flops whose paths
keep 25 ps of setup in release 2.2 serve as sources. Within its chain a
module takes the nearest link, one whose two flops share the module's clock
counting 2 um nearer. The ECO repairs hold on the new scan nets to 8 ps.
``scan_en`` comes from the scan enable net of the nearest scan flop.

The ECO
-------

``eco/spare_cells.tcl`` reads the plan, adds the modules at their centres,
ties, clocks and stitches them, and legalizes them into free sites with
every start cell locked. It routes the nets whose pins changed, repairs hold
on the new scan nets alone, gives back setup on each path short of 2.0 ps
in its own reading by taking the next faster threshold of the same
footprint, in place, and places the fill again. The ingress tuning stage
follows at release 2.2's aim.

Every cell of release 2.2 keeps its place, but 99 of them do not keep
their master: the ECO's setup swaps changed 74 and the tuning stage 32,
seven of them in both, each to another threshold of the same footprint
(run r22). The frozen placement check allows such swaps, so it passed with
no exception listed. These 99 cells differ from release 2.2 in their
implant layers, which is why release 2.3 is an all-layer release on that
count as well.

Base layers and metal-only changes
----------------------------------

The base layers are the layers that the cells themselves draw: wells,
diffusion, poly, their implants and cuts, and the cells' own M1 shapes.
They stay as release 2.3's final layout has them when every cell, spares,
fill and decaps included, keeps its master and place, which is what
sign-off's ``base_layers`` check compares. A metal-only change may add or
remove routing on M1 to M7 and vias up to V6, and nothing else. It must:

- use spare cells, and no new cell, not even a filler or decap;
- keep the fill and decaps where they are;
- join a used register's D by metal, and keep its clock pin on the net it
  has, or move it by metal to another ungated net;
- keep the register's scan link as it stands, so that the chains stay as
  they are;
- list each spare output that it loads in ``eco/spare_used.txt``, so that
  the spare report accepts it;
- sign off with a configuration whose ``[frozen]`` table names release
  2.3's final DEF as ``start`` and keeps ``base_layers``, ``placement``,
  ``pins``, ``pin_order`` and ``outline``.

Release 2.3's figures
---------------------

The figures are release 2.3's sign-off in the working build and its own
checks (run r22).

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Share (plan)
     - Logic cells a module
   * - ingress
     - 11
     - 13.5
     - 815
   * - expander
     - 8
     - 8.0
     - 1,325
   * - hash
     - 5
     - 7.1
     - 1,876
   * - sequencer
     - 12
     - 11.7
     - 647
   * - reorder
     - 3
     - 2.3
     - 1,028
   * - label_store
     - 2
     - 1.2, at least 2
     - 784
   * - egress
     - 7
     - 4.2
     - 802

The largest distance from a logic cell to a module's centre is 24.6 um,
at the top of the bank2 to bank3 channel; the cover, not the shares,
decides where modules go, so the egress has more than its share and the
ingress and the hash fewer. 36 modules clock from ungated leaves, ten of
which take two, and 12 from the nets above them; 31 stubs are within
15 um and the longest is 55.1 um, where no ungated net lies nearer. Seven
modules' links share the module's clock; the other 41 are links of their
chain that lie near the module on another clock net, with their hold
repaired: the least hold on a new scan input is 10.9 ps at FF.

.. list-table::
   :header-rows: 1

   * - Aim
     - Release 2.2
     - Release 2.3
     - Met
   * - Setup at SS, no worse than release 2.2's
     - +3.9 ps
     - +4.6 ps
     - yes
   * - Hold of at least 8 ps, both modes, every corner
     - +9.3 ps (FF)
     - +9.3 ps (FF); new scan links 10.9 ps
     - yes
   * - Mean insertion delay within 1 ps, SS / FF
     - 309.1 / 196.7 ps
     - 310.1 / 197.4 ps
     - yes, at the limit at SS
   * - Skew within 1 ps, SS / FF
     - 68.8 / 55.1 ps
     - 68.9 / 55.2 ps
     - yes
   * - Port registers' offsets within 1 ps, SS / FF
     - +10.4 to +19.4 / -15.4 to -10.6 ps
     - +10.2 to +19.2 / -15.6 to -10.8 ps
     - yes
   * - Static drop within 0.05%, VDD / VSS
     - 1.44% / 1.16%
     - 1.44% / 1.16%
     - yes
   * - Power at most 0.5 mW above release 2.2's
     - 46.21 mW
     - 46.47 mW
     - yes
   * - Clock stubs of at most 15 um
     - none
     - 31 of 48, longest 55.1 um
     - no
   * - Links sharing the module's clock
     - none
     - 7 of 48
     - no
   * - Modules by unit in the plan's shares
     - none
     - above
     - no

The tree's own aims stay missed as in release 2.2, with release 2.3's
figures in ``tb/pending``.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Records
   * - r22
     - The trial, free sites and reach, attempts 1 to 4, and release 2.3's
       sign-off in the working build
   * - r23
     - Release 2.3: a clean build of the five releases and the release run

Release 2.4: the correction stall as an error
=============================================

Release 2.4 of the 1,200 MHz grade ends the one hang that release 2.3 still
has on a host fault. A correction packet that waits at the ingress head for a
tile buffer that only labels behind it in the stream can free now ends in the
error record ``ERR_CORRECTION_STALL`` (code 10, [63:32] zero). The change is
made in the metal layers alone, on release 2.3's final layout, with its spare
cells. Release 1.1 has no spare cells and keeps its function, so the two
lines now differ in code 10.

What a correction waits for
---------------------------

The buffers that lie between a correction packet and the labels that free it
are these:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Buffer
     - Rule
   * - Correction FIFO (ingress, 2 beats)
     - Beats leave only as the expander loads them. While the load of packet
       t waits at column 0, beats 0 and 1 of packet t fill the FIFO and beat 2
       waits at the head, in the skid register, with ``s_axis_tready`` low.
   * - Tile buffers (expander, 2 buffers)
     - Packet t loads into buffer t mod 2 from column 0 only once that buffer
       is free, that is once tile t - 2 has been read out in full. Once column
       0 is loaded the rest of the packet only waits for single block writes
       and correction reads, never for labels.
   * - Read-out (expander)
     - Row block b of a tile gives labels 8b to 8b + 7 of it, as four pairs in
       order. The pairs pass the gather register (one row block), label stage
       1 and label stage 2. A row block is read only when the gather register
       is empty, so the read of row block 15, which frees the buffer, starts
       once pair 3 of row block 14 has entered stage 1. At that point pair 1
       of row block 14, labels 128(t - 2) + 114 and 115, has been written into
       the reorder buffer.
   * - Reorder buffer (256 labels)
     - Label j goes into the word of labels j - 256 and j - 255, which is
       refilled only when the oldest unconsumed index L has left it, that is
       when L >= j - 254 for even j.
   * - Instruction FIFO and sequencer
     - Instructions issue in stream order, and an INPUT takes its label at
       issue. No instruction behind a waiting correction beat reaches the
       sequencer.

Together these give the exact condition. Counting L over the session, without
the 16-bit wrap:

   Correction packet t is taken, after every instruction ahead of it in the
   stream has completed, exactly when L >= 128(t - 4) + 116.

For t <= 3 the bound is below 0 and the packet never waits on labels. The bound
comes from the pair (114, 115) of tile t - 2 and the word of labels
128(t - 4) + 114 and 115 that it replaces. Since L only grows by the INPUTs
ahead of the packet, and those issue in stream order, the outcome depends on
stream order alone. FIFO depth, hash load, gaps in the stream and
``m_axis_tready`` change only when things happen.

Outcome of a stream
-------------------

Walk the stream in order and keep L, the consumed labels and the accepted
corrections as *Neversink-GCE engine interface* (OT index window, Correction
order) describes. At each correction packet t, once every instruction ahead of
it has completed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stream at correction t
     - Outcome
   * - An instruction ahead has failed
     - That error, as in release 2.3. The waiting beat is discarded.
   * - L >= 128(t - 4) + 116
     - The packet is taken and the stream goes on as in release 2.3, in every
       record and every cycle.
   * - L < 128(t - 4) + 116
     - The engine stalls, and ends the stall in ``ERR_CORRECTION_STALL``
       once the instructions ahead have completed.

Rule c of the interface asks for L >= 128(t - 2) at correction t, given rule
a. It is sufficient, and it leaves a margin of 140 labels over the exact
bound: the last 12 labels of tile t - 4 and all of tile t - 3 may be consumed
after correction t without a stall. The rule text does not change. Breaches
therefore fall into three groups:

- A breach of rule c in which L reaches 128(t - 4) + 116 ahead of correction t
  is absorbed by the buffers and completes as in release 2.3.
- A breach of rule c in which L stays below that bound ends in code 10.
- A skipped index k (rule a) holds L at k. It ends in code 10 at the first
  correction t with 128(t - 4) + 116 > k, or in ``ERR_OT_WINDOW`` if an INPUT
  256 or more past k stands ahead of that correction, whichever comes first in
  the stream. A label consumed twice still ends in ``ERR_OT_CONSUMED``.

For example, with corrections 0 to 3 first, INPUTs of labels 0 to 114 and then
correction 4, the engine stalls and ends in code 10. With labels 0 to 115
ahead of correction 4 the stream completes. The testbench holds both
(*Verification*, release 2.4).

The stall state
---------------

The engine is in the stall state when all of the following registers hold at
once:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Term
     - Registers
   * - Correction beat waiting at the head
     - ``u_ingress.held_valid`` and ``u_ingress.cor_entry_valid[1]``
   * - Instruction FIFO and output empty
     - ``u_ingress.ins_entry_valid[0]`` and ``u_ingress.ins_valid`` low
   * - Nothing to issue or in flight in the sequencer
     - ``u_sequencer.seq_idle`` (decode, spare, issue, hash jobs, a take and
       its first write stage all empty)
   * - Read-out full and waiting for the reorder buffer
     - ``u_expander.gather_full``, ``stage1_valid`` and ``stage2_valid``, and
       ``u_reorder.lbl_ready_q`` low
   * - The load waits at column 0 for the buffer being read out
     - ``u_expander.buffer_busy[0]`` and ``buffer_busy[1]``, and
       ``read_parity`` equal to ``load_position[7]``

Both buffers busy with the read-out on the load's parity can only mean that
the load stands at column 0 of a new tile. A load in mid-packet sits in the
buffer whose read-out is over, or beside a buffer whose tile is still to be
read, so it never meets this term. This keeps out the absorbed case in which a
packet's load pauses for eight cycles of block writes while the other tile's
read-out waits on the reorder buffer.

No progress is possible from the stall state without a reset:

- The sequencer holds nothing, the FIFO is empty and the head does not move,
  so no instruction can reach the sequencer and no label is taken.
- With no take, the consumed labels are fixed. The reorder buffer is full
  (``lbl_ready_q`` low for more than the cycle after a take or a refill only
  when the fill word is filled), so the oldest index lies in the fill word, at
  a label that is not consumed. Had it been consumed, the oldest index would
  have left the word within two cycles and raised ``lbl_ready_q``.
- With stage 2 refused, stage 1 cannot move, the gather register cannot give
  a pair, and no row block can be read, so the tile in the buffer that the
  load waits for is never read out and that buffer stays busy.
- The load stays at column 0, the correction FIFO stays full, and the head
  beat stays in the skid register. A configuration packet cannot pass it.

No stream that keeps rules a, b and c reaches the stall state. By rule c and
rule a, L >= 128(t - 2) once the instructions ahead of correction t have
completed. The reorder buffer then holds labels up to 128t - 1 at least, which
covers tile t - 2 and tile t - 1, so the read-out of tile t - 2 never waits on
the reorder buffer. The buffer of tile t is freed, and the term that holds the
load at column 0 cannot hold with a full read-out.

Every stall that a breach causes reaches the stall state once the instructions
ahead have completed. The instructions ahead complete or fail, because each
INPUT inside the window has a free word and its tile's correction ahead of it.
The sequencer then drains, with ``m_axis_tready`` high often enough for its
records. The expander finishes writing tile t - 2 without any label, reads it
out until the reorder buffer is full and the gather register, stage 1 and
stage 2 are all held, and the load waits at column 0 with both buffers busy
and the read-out on the load's parity. Records still waiting in the egress for
``m_axis_tready`` do not matter.

The filter, N = 2
-----------------

The terms are combined in the ingress. The sequencer's idle flag and the
read-out term are each registered once next to their source
(``u_sequencer.stall_idle``, ``u_reorder.stall_blocked``) before they cross
the die, so in cycle s the ingress sees its own terms of cycle s and the
others of cycle s - 1. The stall state at a single cycle already proves the
stall, because every stage that can still change a term is itself a term: a
take sets ``seq_idle`` low for that cycle and the next (the take and its first
write stage), the reorder buffer's move after a take ends in ``lbl_ready_q``
within three cycles of it, which is before ``seq_idle`` rises, and the two
label stages and the gather register are terms. The only stage left between a
term and the combination is the carrier register, so N is one cycle for the
state and one for the carrier:

   N = 2. The error is raised when the ingress's combination has held for two
   consecutive cycles, because then every term has held at once in the first
   of them.

Two register stages form the filter (``u_ingress.stall_seen`` and
``u_ingress.stall_fired``). A filter of one stage would raise the error one
cycle earlier in every stall, which the testbench's exact cycle check
catches, and could then also rest on an instruction that has just entered
the sequencer, whose idle flag has not yet fallen in the carrier register.

Error record
------------

In the first cycle f in which ``stall_fired`` is high, and in the next, the
flag does in the ingress what a beat error's marker does. It writes a marker
with the head's own code, which is zero, into the empty first slot of the
instruction FIFO, marks the slot valid and live, and sets ``error_posted``,
so that from cycle f + 1 the ingress discards, the waiting correction beat
first. The marker lands behind every instruction ahead, since they have all
left the FIFO. It leaves the FIFO in cycle f + 1, and bits 3 and 1 of its
code are set from the flag, which is still high, so the sequencer receives
code 10 with a zero word. The sequencer fires the error in cycle f + 4, and
the record is presented on ``m_axis`` in cycle f + 7 with ``m_axis_tready``
high.

Let s be the first cycle in which every term of the stall state holds. Then
f = s + 3 when the sequencer's idle flag or the read-out term completes the
state, and f = s + 2 when the correction beat's arrival at the head completes
it. Counted from the last label take c, with ``m_axis_tready`` high from c on
and the take the last event before the stall:

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Last take
     - s
     - f
     - Record
   * - Leaves the oldest word in place (its other label unconsumed, or not
       the oldest label)
     - c + 3
     - c + 6
     - c + 13
   * - Lets the oldest index leave its word at once (odd label, or the
       oldest label with its pair consumed), so the word is refilled and the
       two label stages load again
     - c + 5
     - c + 8
     - c + 15
   * - Lets the oldest index leave its word one cycle later (even oldest
       label with its pair consumed)
     - c + 6
     - c + 9
     - c + 16

At the ports, with the engine otherwise idle, the record's ``m_axis_tvalid``
rises on the 17th, 19th and 20th rising edge of ``clk`` after the transfer of
the instruction beat that holds the last take in slot 0, and on the 10th after
the transfer of beat 2 of the waiting packet when that beat completes the
state.

The testbench checks each row for equality. If the refill takes the last pair
out of the gather register, the read-out reads one more row block first, and
s follows from the expander. When the last take is followed by other events
(a hash job finishing, the read-out filling, the beat's arrival), s is set by
the last of them.

After the record the engine behaves as after every error:

- Every record of the instructions ahead leaves first, in program order.
- One ``REC_ERROR`` follows with [7:0] = 10 and [63:32] zero, and no record
  follows it.
- ``s_axis_tready`` is high from cycle f + 3, four cycles before the record,
  and every beat is accepted and discarded until reset, the waiting
  correction beat included. The interface asks for this from the cycle after
  the record is first presented.

Reset
-----

The core reset clears the detector, and the minimum reset length does not
change (4 rising edges of ``clk`` with ``rst_n`` low). ``stall_seen`` and
``stall_fired`` are cleared by the core reset, folded into their inputs, and
the flag that reaches the existing registers is held off while the core reset
is high. The carrier registers and the two copies below have no reset,
because their inputs are reset registers: from the second cycle of the core
reset they read as the registers they follow, and none acts while the filter
is held clear. The cycles below are those of the core reset, which rises on
the fourth rising edge of ``clk`` after ``rst_n`` falls. A reset whose
``rst_n`` falls up to four cycles before f + 7 therefore still lets the record
be presented, and then withdrawn, as the interface allows for every record.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Core reset high
     - Outcome
   * - In the stall state, before the filter
     - Everything is cleared, the waiting beat is discarded, no record is sent.
       The engine is unconfigured after release.
   * - In cycle f - 2 (``stall_seen`` about to set) or f - 1
     - The filter is cleared, no marker is written, no record is sent.
   * - In cycle f (marker written) up to f + 6
     - The marker and the instruction FIFO are cleared, no record is sent.
   * - While the record is presented
     - The record is withdrawn, as for every record.

In each case ``s_axis_tready`` rises no later than the eighth rising edge after
``rst_n`` rises, and a configuration beat offered in the first cycle after the
reset is accepted as after any reset.

The change
----------

The change is one patch, ``eco/correction_stall.patch``, applied after the
grade's two patches to a copy of the sources, with the RTL, the model and the
testbench. It is written for a change in metal: new state only in registers
on ungated clocks, no bit added to a register behind a clock gate, and no new
path into the late decisions of the ingress head. The flag ``stall_post``
(``stall_fired`` with the core reset and ``scan_en`` low) only adds to
existing register inputs, each of which keeps its own logic:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Existing pin
     - With the flag high
   * - D of ``u_ingress.error_posted``
     - 1, as for a posted error
   * - D of ``u_ingress.ins_entry_valid[0]``
     - 1, the first slot valid
   * - D of ``u_ingress.ins_first_marker``
     - 1, the slot is a marker
   * - Test enable of ``u_ingress.u_ins_first_gate``
     - 1, so the first slot loads; its enable has no slack for another gate
   * - SE and SI of ``u_ingress.ins_first_live[0]``
     - the register loads 1 through its scan input, because its data input
       has no slack for another gate; in scan shift the flag is off
   * - D of ``u_ingress.ins_error_code[3]`` and ``[1]``
     - 1, so the marker leaves with code 10

The code registers of the FIFO keep codes 1 to 5: the marker enters with the
head's code, zero, and code 10 is formed only at the output registers. The
sequencer's error select is not used, since it fires only with an
instruction at issue and its record carries that instruction's word.

The ECO
-------

``eco/correction_stall.tcl`` runs on release 2.3's final database as a make
stage and writes the filled database of a new flow variant, from which the
flow's report and merge steps make the final layout. It finds every net by
the pin that drives or loads it, takes the logic into the spare cells that
``eco/spare_used.txt`` lists, and stops if a loaded spare output is not
listed, if a listed one is not loaded, or if the cell count changes. It adds,
removes, moves, resizes and swaps no cell and keeps the fill, so the ingress
tuning stage and the threshold swaps of the earlier ECOs are not used: the
timing is held by the choice of taps, spare buffers and wires alone. Each
used gate's unused inputs sit at their non-controlling level: an AOI22's
unused AND inputs and an XOR2 used as an inverter on the module's TIEHI, by a
new wire, and a NOR3's unused input and an XNOR2 used as an inverter on its
TIELO.

The spare cells by module, 45 outputs of 10 modules:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Module
     - Cells
     - Function
   * - ``spare_expander_00``
     - XNOR2, NAND3, NOR2, SDFHx1, BUFx4
     - Load at column 0, the blocked read-out, ``stall_blocked``, its drive
       toward the ingress
   * - ``spare_expander_01``
     - NOR3, NAND2, SDFHx1
     - Read-out full and refused; a copy of ``stage2_valid``
   * - ``spare_sequencer_02``
     - SDFHx1, BUFx4
     - A copy of ``lbl_ready_q`` and its drive toward the expander
   * - ``spare_sequencer_08``
     - INVx2, SDFHx1, BUFx4
     - ``stall_idle`` and its drive toward the ingress
   * - ``spare_ingress_07``
     - 2 NOR2, 2 NAND2, 2 AOI22, INVx2, NOR3, 2 SDFHx1, TIEHI
     - The stall state, ``stall_seen`` and ``stall_fired``
   * - ``spare_ingress_05``
     - 2 NOR2, 2 AOI22, NOR3, 2 INVx2, XOR2, XNOR2, BUFx4, SDFHx1, TIEHI
     - ``stall_post``, error posted, FIFO valid, the first slot's live flag,
       a copy of ``ins_entry_valid[0]``
   * - ``spare_ingress_02``
     - 2 NOR2, 2 INVx2
     - The first slot's clock gate and marker
   * - ``spare_ingress_06``
     - BUFx4
     - The core reset toward the detector
   * - ``spare_hash_04``
     - NOR2, INVx2
     - Code bit 3, beside its register
   * - ``spare_sequencer_09``
     - NOR2, INVx2
     - Code bit 1, beside its register, which the placer put near the
       sequencer

The spare report counts 867 of the 912 spare cells left: ingress 181 of
209, expander 144 of 152, hash 93 of 95, sequencer 221 of 228, and all of
the reorder's 57, the label store's 38 and the egress's 133 (run r24).

Three spare registers are copies of existing registers, loaded from the same
data input: ``ins_entry_valid[0]``, ``stage2_valid`` and ``lbl_ready_q``. The
outputs of those registers lie on paths with 3 to 70 ps of setup at SS, where
a branch of 20 um cost up to 40 ps in an attempt, while their data inputs
have 42 to 372 ps (the equivalence checks take a copy as the register it
follows). Every used register keeps its clock net and its scan link, so the
chains keep their lengths (841 and 840 flops) and every ``scan_out`` its
polarity.

Taps and their slack, in OpenSTA on each release's extraction, setup at SS
and hold at FF in mode ``func`` (run r24):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Pin
     - Setup at SS, 2.3 to 2.4
     - Hold at FF, 2.3 to 2.4
   * - D of ``error_posted``
     - +65.0 to +13.4 ps
     - +54.0 to +43.2 ps
   * - D of ``ins_entry_valid[0]``
     - +231.4 to +167.6 ps
     - +71.4 to +51.5 ps
   * - D of ``ins_first_marker``
     - +269.5 to +162.5 ps
     - +37.4 to +86.0 ps
   * - D of ``ins_first_live[0]`` (not changed)
     - +39.4 to +38.9 ps
     - +38.4 to +38.4 ps
   * - SI and SE of ``ins_first_live[0]``
     - +359.4 and +337.0 ps
     - +55.1 and +52.3 ps
   * - Test enable of ``u_ins_first_gate``; its enable
     - +113.1 ps; +18.9 to +17.9 ps
     - +177.2 ps; +154.0 ps
   * - D of ``ins_error_code[3]``, ``[1]``
     - +103.1 to +64.3, +225.6 to +120.9 ps
     - +50.0 to +61.4, +31.9 to +58.2 ps
   * - ``held_valid``, by its hold buffer
     - +677.2 to +409.4 ps
     - +30.7 to +55.2 ps
   * - ``cor_entry_valid[1]``
     - +94.3 to +66.5 ps
     - +29.0 to +35.4 ps
   * - ``ins_valid``
     - +158.9 to +100.3 ps
     - +30.3 to +46.7 ps
   * - ``seq_idle``, by its buffered copy toward the ingress
     - +26.5 to +22.1 ps
     - +211.4 to +96.3 ps
   * - D of ``lbl_ready_q`` (its output: +3.0 ps, not tapped)
     - +42.4 to +20.2 ps
     - +47.3 to +52.4 ps
   * - ``buffer_busy[0]``, ``[1]``
     - +79.7 to +55.8, +83.4 to +35.0 ps
     - +49.7 to +58.3, +52.5 to +72.6 ps
   * - ``read_parity``, ``load_position[7]``
     - +426.1 to +364.7, +493.7 to +410.5 ps
     - +69.7 to +93.0, +93.1 to +115.3 ps
   * - ``gather_full``, ``stage1_valid``
     - +323.6 to +238.5, +294.1 to +243.0 ps
     - +34.6 to +61.3, +40.1 to +58.8 ps
   * - D of ``stage2_valid`` (its output: +43.1 ps, not tapped)
     - +372.2 to +306.0 ps
     - +71.0 to +86.1 ps
   * - Core reset branch
     - +190.0 to +113.1 ps
     - +100.3 to +110.0 ps

Routing
~~~~~~~

The change's nets are routed on M2 to M4 by the global router's layer range,
and the detailed router follows its guides. Every net that the change
reroutes was routed on M2 to M5 in release 2.3, with two exceptions. The
buffered copy of ``seq_idle`` runs on M4 to M7, so it keeps its wiring and
only gains a branch, which the router adds on M2 to M4. The scan enable net
that fed the first slot's clock gate loses that pin, and with it the M6
segment and two V5 vias that served only that pin, since the gate's test
enable now comes from the change. A branch-only route of every tapped net at
once diverged in the detailed router (5,800 markers and rising) and was not
used. Release 2.4 therefore changes the masks of M2 to M6 and V1 to V5, and
keeps V6 and M7 and every base layer as release 2.3 has them.

Release 2.4's figures
---------------------

The figures are release 2.4's sign-off in the working build and its own
checks (run r24), against release 2.3's (run r22).

.. list-table::
   :header-rows: 1

   * - Aim
     - Release 2.3
     - Release 2.4
     - Met
   * - SIGNOFF PASS, every own check passing
     - yes
     - yes, 30 passed
     - yes
   * - Setup at SS, no worse than release 2.2's +3.9 ps
     - +4.6 ps
     - +7.0 ps
     - yes
   * - Hold of at least 8 ps, both modes, every corner
     - +9.3 ps (FF)
     - +9.3 ps (FF)
     - yes
   * - Mean insertion delay within 0.5 ps, SS / FF
     - 310.1 / 197.4 ps
     - 310.1 / 197.4 ps
     - yes
   * - Skew within 0.5 ps, SS / FF
     - 68.9 / 55.2 ps
     - 68.9 / 55.2 ps
     - yes
   * - Port registers' offsets within 0.5 ps, SS / FF
     - +10.2 to +19.2 / -15.6 to -10.8 ps
     - +10.2 to +19.2 / -15.6 to -10.8 ps
     - yes
   * - Static drop within 0.05%, VDD / VSS
     - 1.44% / 1.16%
     - 1.44% / 1.16%
     - yes
   * - Power at most 46.57 mW
     - 46.47 mW
     - 46.48 mW
     - yes
   * - The change's wires on M1 to M5 and V1 to V4, V5 and above kept
     - none
     - new wires on M2 to M4; V6 and M7 kept, V5 and M6 lose one branch
     - no
   * - No global-route edge over capacity that release 2.3 did not have
     - none
     - the ECO's incremental route reports no new overflow
     - yes

The worst setup at SS is on the same input, ``s_axis_tdata[121]``, 2.4 ps
better than release 2.3's because sign-off's port budget now refers to
another register of the ingress's tree (``u_ingress.ins_second_data[66]``),
not because the path changed. The worst hold is 9.3 ps at FF in both modes,
on an existing scan link, and 12.9 ps at SS on ``s_axis_tdata[86]``. The
change adds 0.0024 fF to the port tap at SS and no more than 0.32 fF to any
clock net. Power rises by 0.003 mW. The scan chains keep their lengths and
polarity, and the scan shift and four-state reset simulations pass on the
final netlist.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Records
   * - r24
     - The trial, the taps' slack, attempts 1 to 9, and release 2.4's
       sign-off in the working build
   * - r25
     - Release 2.4: a clean build of the six releases and the release run

Releases 1.2 and 2.5: three faults at the ports mended
======================================================

Release 1.2 of the 1,066.7 MHz line and release 2.5 of the 1,200 MHz grade
mend three faults that show at the ports. Both are laid out afresh from their
sources, release 1.2 with release 1.0's flow and release 2.5 with release
2.1's flow, followed by release 2.2's SRAM clock gate stage and release 2.3's
spare cell stage on the grade's own routed database. Function, pins, outline,
constraints, limits and flow settings are otherwise those of releases 1.1 and
2.4. The RTL, model and testbench changes are ``eco/port_faults.patch`` (both
lines) and ``eco/stall_first.patch`` (the grade only, after
``eco/correction_stall.patch``). Releases 1.0, 1.1 and 2.0 to 2.4 and their
ECO scripts are built at their own commits (README, Releases).

The window error does not depend on timing
-------------------------------------------

The reorder buffer reports ``OT_WAIT`` for every query made while the oldest
index moves, that is in a cycle with a take or with the oldest label
consumed. The sequencer of releases 1.1 to 2.4 turned every status of an
INPUT with the order flag into a refusal, so such an INPUT could fail with ``ERR_CORRECTION_ORDER``
before its window status was known. The reorder buffer now registers that
the index moved (``u_reorder.ot_moving``, beside ``ot_status``), and the
sequencer refuses a flagged INPUT only on a status from a settled index
(``issue_refuse``). On a status read while the index moves the INPUT waits
and queries again. The oldest index moves one label a cycle, only over
consumed labels, and the waiting INPUT takes none, so the index settles after
one cycle for each consumed label above it. Once settled, ``OT_WAIT`` still refuses the INPUT,
because a correction accepted after its beat never makes it legal.

The stall comes first in the stream
-----------------------------------

In release 2.4 a beat of another kind right behind beat 0 or beat 1 of a
correction packet that must stall (a kind-3 beat, an instruction beat or a
configuration beat, which cuts the packet short) posted its own error at
once through the instruction FIFO, ahead of the stall. The ingress now holds
such a beat at the head while a correction beat waits in the correction FIFO
(``head_waits``), and the stall state takes the held beat in place of the
waiting correction beat:

   ``stall_state = held_valid & (cor_entry_valid[1] | head_waits) &
   ~ins_entry_valid[0] & ~ins_valid & stall_idle & stall_blocked``

The read-out term holds only while the load stands at column 0 of a new
tile, so a held beat behind a packet that loads in mid-packet waits only
until the FIFO drains and then posts its own error. The stall marker writes
a zero code into the first slot, so the record leaves with code 10 whatever
the held beat's code. Correction beat 0, 1 or 2 with a fault of its own is
posted at once, as before, and never ends in ``ERR_CORRECTION_STALL``. With
legal beats the stall state, the filter and the record cycles are release
2.4's. Release 1.2 has no stall detector, and a stream that stalls it waits
until reset as in release 1.1.

The hash unit's checks in mode shift
------------------------------------

The five protocol assertions at the end of ``gce_hash`` were qualified by the
internal reset alone. In mode shift that reset is held inactive and every
clock gate is open, so the RTL, which carries no scan chains, runs its logic
from an arbitrary state and could fire them. The assertions now hold only
with ``scan_en`` low, once a core reset has acted since time zero or since
the last cycle with ``scan_en`` high (``checks_armed``, a simulation flag
that drives nothing). The function is unchanged.

Layouts
-------

Release 1.2 runs release 1.0's flow unchanged. Release 2.5 runs the grade's
flow with four changes, each found on its first layouts (run r26):

- The grade's timing ECO reads its functional constraints again after
  extraction, so that the port budgets refer to the register that sign-off
  picks for the mean clock arrival. Read first, they made the ECO read the
  ingress hold 13 ps above sign-off's and add no delay cell.
- The ingress tuning stage keeps each register's onward setup at its aim,
  or at what it has where that is less, when it changes the register's
  threshold. A slower ``beat_last`` had cost the head path 20 ps.
- The SRAM clock gate stage aims each SRAM at its arrival in the tree, or
  earlier where that leaves it less than 34 ps ahead of its driving
  registers.
- The spare plan adds 0.45 ps a um of stub to the nearest pin's slew on a
  net above the leaves, and refuses the net above 58 ps at TT.

Release 2.5's figures
---------------------

The figures are the working build's sign-offs and own checks (run r26).

.. list-table::
   :header-rows: 1

   * - Aim
     - Release 1.2
     - Release 2.5
     - Met
   * - SIGNOFF PASS, every own check passing
     - yes, 29 passed
     - yes, 30 passed; the seed SRAM's advance open
     - yes
   * - Setup at SS, func
     - +16.6 ps
     - +4.7 ps
     - yes
   * - Hold, both modes, every corner, and the grade's 8 ps
     - +12.4 ps (FF)
     - +9.0 ps (FF)
     - yes
   * - Ingress at SS, setup / hold
     - within the figures above
     - +5.2 / +15.8 ps (the tuning stage's reading)
     - yes
   * - Power, the grade's 75.7 mW and release 2.3's 46.71 mW
     - 70.6 mW
     - 46.31 mW, an estimate
     - yes
   * - Largest clock pin slew at TT, at most 60 ps
     - 27.8 ps
     - 54.5 ps, at a spare register
     - yes
   * - SRAM advance at SS, 30 to 55 ps
     - n/a
     - 27.4 to 46.9 ps
     - no
   * - Scan chains
     - 16 of 834 and 835 flops
     - 16 of 841 flops
     - yes
   * - Planted faults caught
     - 13 of 13
     - 18 of 18
     - yes

The spare modules are re-planned on release 2.5's own layout: every logic
cell lies within 24.6 um of one, with ingress 11, expander 8, hash 6,
sequencer 11, reorder 4, label store 3 and egress 5 modules.
