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
buffers come on top of its 47,000 cells.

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
that matches that result is taken from the bypass, with no bank read and no conflict check for
it, so a dependent XOR issues in the next cycle. The address compare happens
at issue, the select and XOR in the cycle after. XOR results never set the
scoreboard, because from the following cycle on the value is in its bank.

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

**Errors.** The sequencer checks evaluator INPUTs against the reorder window
and the INPUT format, and receives the beat errors of the ingress as markers
in the instruction stream. On an error it reserves the error record, stops
issuing and raises ``halted``, after which the ingress accepts and discards
every beat.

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

The reorder buffer holds 256 labels in 128 words. A label sits in slot
j mod 256. Because words are filled in index order, a filled word inside the
window always holds the queried index, so a fill pointer, a filled bit per
word and a consumed bit per label replace a tag. The expander writes a word only when both labels that it
replaces have been consumed, which is why the window is counted in words. An
evaluator INPUT asks for its index, waits while the label is absent, then
takes it and writes it to its result bank two cycles later. A configuration
clears the valid bits and the state of the expander.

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

Both clocks enter ``gce_clock_mux`` beside the south pins, selected by
``test_mode``. Every register, clock gate and macro hangs below the mux, so
each mode has one clock and there is no functional crossing. The two clocks
are asynchronous and are never timed together. Capture is not a timed mode.

Clock gates (``gce_clock_gate``, an ICG with a test enable) cover every
register bank that idles: round keys, offset and session number, FIFO
entries, staging buffers, the hash loop and the egress buffer. ``scan_en`` is
the test enable of every gate, so all gates are open during shift.

The design has full scan. The flops are stitched in the layout into 16
balanced chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. The RTL carries
the scan ports unused, with the outputs tied low. ``scan_en`` gets its own
buffer tree.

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
clear a control register. SRAM
contents survive a reset and are not trusted after it. The engine comes out
of reset unconfigured.

Floorplan
=========

Sizes
-----

The macros cover 11,731 um2, and the standard cells are estimated at
8,000 um2 (about 50,000 cells at 0.16 um2 on average). A starting
utilization of 52%, counting cells and macros over the core, needs
19,731 / 0.52 = 37,944 um2. A 1.4:1 rectangle, wider than tall, then gives a
core of about 230 by 165 um. The die adds 5 um on each side for pin access
and measures 240 by 175 um.

Macro placement
---------------

Data flows from west to east, and the macros are placed along that flow.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Macros
     - Orientation
     - Place
     - Pins face
   * - Seeds
     - R180
     - North-west corner
     - East, address and control at the bottom, toward the expander logic
   * - Tile buffers
     - MY in the west column, R0 in the east column
     - 2 x 2 block in the south-west corner
     - Each other across a channel that opens north to the expander logic
   * - Label banks 0 to 3
     - R180, MX, R180, MX
     - Along the north edge east of the hash, 84 um deep
     - Each pair across its own channel, address and control at the bottom
       next to the sequencer band
   * - Reorder buffer
     - R0
     - Along the south edge below the banks, 46.8 um deep
     - West, address and control at the top, toward the sequencer

The ingress register sits along the west pins between the two corner blocks,
and the expander logic fills the space between the west macros and the hash.
The hash, the largest logic block, takes the centre. The sequencer fills the
band between the banks and the reorder buffer, which is 165 - 84 - 46.8 =
34.2 um high. The egress buffer runs along the east pins.

Macros keep orientations R0, MY, MX or R180, lie on the placement grid and
abut the core edge where they can. Halos and channel widths are sized from
the first global route, and soft blockages keep logic out of the pin channels
that routing needs.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West
     - ``s_axis_*`` (261 pins), in the middle of the edge between the corner
       macros
     - M4, M6
   * - East
     - ``m_axis_*`` (261 pins)
     - M4, M6
   * - South
     - ``clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out`` (37 pins), near the clock mux
     - M5

Power grid
----------

The product drops M8, M9, V7 and V8. A script run at build time derives the
technology LEF from the installed kit by removing those layers and every via
and via rule that names them, and nothing else, so the stock rule decks still
apply. A check on the final GDS fails on any shape in a removed layer.
Signals and the grid share M1 to M7.

Rails run on M1 and M2, and straps on M5, M6 and M7. The M5 straps cross the
macros to pick up their M4 supply pins. The chip feeds VDD at
(10 + 40i, 10 + 40j) um and VSS at (30 + 40i, 30 + 40j) um, measured from the
lower-left corner of the die, at every such point inside the die. That gives
30 VDD and 24 VSS points, and sign-off takes them as the supply sources. M7
straps of both nets run north-south with one strap per net every 8 um (VDD at
x = 2 + 8k um, VSS at x = 6 + 8k um), which passes a strap through every feed
point. M6 is denser over the macros, and the tile buffers sit under the feed
columns of both nets at x = 10 um and x = 30 um.

From M2 up the grid takes at most 30% of the tracks on each layer. On M7 that
leaves each strap, with its spacing, at most 1.2 um of every 8 um, and it
keeps room on M6 and M7 for the 128-bit buses around the banks. Static drop
must stay within 3% on each rail, with the macro power of the memory table.
The drop is first estimated at the first placement.

Clock tree
----------

The tree starts at the clock mux output beside the south pins, and clock
wires are estimated on M5. Gated branches are balanced against free ones. The
macros' 55 ps derated hold time is met by planning their clock arrival a few
tens of picoseconds ahead of the registers that drive them, not by chains of
hold buffers. The first tree reports the number of hold buffers and the skew
at the macro clock pins.

Timing budgets
==============

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold also at
FF. Setup uncertainty is 30 ps and hold uncertainty 8 ps, so a register to
register path has 907.5 ps. The port delays are 610 ps (65% of the period)
at the ingress, where the ring stop registers nothing, and 420 ps (45%) at
the egress.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Path
     - Budget
     - Derivation
   * - Ingress inputs, pin to first register
     - 297.5 ps
     - 937.5 - 610 - 30, about 220 ps of wire after the port buffer and setup
   * - ``s_axis_tready``, register to pin
     - 297.5 ps
     - Same arithmetic, about 200 ps of wire after clock to output and the
       port buffer
   * - Egress outputs, register to pin
     - 487.5 ps
     - 937.5 - 420 - 30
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
     - 852.5 ps
     - 907.5 less 55 ps derated macro setup, for clock to output, scoreboard,
       conflict and stall logic

Two of these paths are fixed by the architecture. The XOR forward path
(address compare, select and XOR) must fit in one cycle, and the four-cycle
pass of two rounds leaves the S-box logic and loop mux close to the period.
The issue path is the likeliest control path to need more room. If it misses
at first placement, a pre-decode stage goes in front of issue, which adds a
cycle of instruction latency and leaves the issue rate unchanged.

Cell count and threshold voltage
================================

SLVT cells may make up at most 32% of the cells, and LVT cells are
unrestricted. The SLVT share goes first to the hash loop, the XOR forward
path and the issue path.

The cells are counted at first synthesis and at first placement for both
values of ``ROUND_UNITS``. It is set to the value whose placed count, with
clock tree and hold buffers, comes nearest 50,000. The plan is 2, and 1 is
accepted.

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
