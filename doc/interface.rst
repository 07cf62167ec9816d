==============================
Neversink-GCE engine interface
==============================

The engine takes configuration packets, correction packets and gate
instructions on a 256-bit AXI4-Stream slave and returns garbled tables,
garbler input labels, output decoding bits and error records on a 256-bit
AXI4-Stream master. Both streams run on ``clk``. The result of every
instruction is exactly the result of running the instructions one at a time
in program order, whatever the internal timing.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 0.9375 ns, mode ``func``
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 5.0 ns, mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous to ``clk``
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` and holds the internal reset inactive
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, unspecified in mode ``func``
   * - ``s_axis_tdata``
     - in
     - 256
     - Ingress beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - Ingress beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a configuration or correction packet
   * - ``s_axis_tuser``
     - in
     - 2
     - Traffic kind
   * - ``s_axis_tready``
     - out
     - 1
     - Ingress ready, from a register
   * - ``m_axis_tdata``
     - out
     - 256
     - Record, from registers
   * - ``m_axis_tvalid``
     - out
     - 1
     - Record valid, from a register
   * - ``m_axis_tlast``
     - out
     - 1
     - 1 on every record, from a register
   * - ``m_axis_tuser``
     - out
     - 2
     - Record kind, from a register
   * - ``m_axis_tready``
     - in
     - 1
     - Egress ready

In mode ``func`` you hold ``test_mode`` and ``scan_en`` at 0. Each ingress
input goes straight into a register, and each output comes straight from a
register. Both streams follow AXI4-Stream, so a beat is transferred on a
rising edge of ``clk`` at which both valid and ready are high. Once
``m_axis_tvalid`` is high, it and ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` hold until the transfer, except at reset.
``s_axis_tready`` can fall in any cycle.

Ingress traffic
===============

.. list-table::
   :header-rows: 1

   * - ``s_axis_tuser``
     - Name
     - Traffic
   * - 2'b00
     - ``KIND_CONFIG``
     - Configuration packet
   * - 2'b01
     - ``KIND_CORRECTION``
     - Correction packet, one tile
   * - 2'b10
     - ``KIND_INSTRUCTION``
     - Instruction beat
   * - 2'b11
     - none
     - Illegal (``ERR_KIND``)

Configuration packet
--------------------

A configuration packet has exactly 71 beats, with TLAST on beat 70 and on no
other beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - [127:0]
     - Global offset D
   * - 0
     - [189:128]
     - Session number S (62 bits)
   * - 0
     - [255:190]
     - Ignored
   * - b = 1 to 5
     - [127:0], [255:128]
     - Round keys 2(b - 1) and 2(b - 1) + 1
   * - 6
     - [127:0]
     - Round key 10
   * - 6
     - [255:128]
     - Ignored
   * - 7 + w, w = 0 to 63
     - [127:0], [255:128]
     - Seeds 2w and 2w + 1

Seed i is the seed that the host received in base OT i with choice bit D[i].
D[0] must be 1, which the host obtains by running base OT 0 with choice bit 1,
because point-and-permute takes bit 0 of each label as its permute bit. The
engine uses the 11 round keys as given and does not check that they form an
AES-128 key schedule.

Correction packet
-----------------

A correction packet carries the 128 correction columns of one tile. It has
exactly 64 beats, with TLAST on beat 63 and on no other beat. Beat c carries
column u(2c) in [127:0] and column u(2c + 1) in [255:128]. The packets follow
the tiles of the session in order 0, 1, 2 and so on. The host always sends
all 128 columns, and the engine applies column i only where D[i] = 1.

Instruction beats
-----------------

An instruction beat carries eight instructions, instruction n in
[32n + 31:32n], executed from n = 0 up. TLAST is ignored on instruction
beats. A wire address has 10 bits, the bank in [9:8] and the index in [7:0],
so the engine holds 1,024 wires.

.. list-table::
   :header-rows: 1

   * - [31:30]
     - Name
     - [29:20]
     - [19:10]
     - [9:0]
   * - 2'b00
     - ``OP_XOR``
     - Result wire
     - Operand A
     - Operand B
   * - 2'b01
     - ``OP_AND``
     - Result wire
     - Operand A
     - Operand B
   * - 2'b10
     - ``OP_INPUT``
     - Result wire
     - See below
     - See below
   * - 2'b11
     - ``OP_OUTPUT``
     - Ignored
     - Operand wire
     - Ignored

.. list-table::
   :header-rows: 1

   * - INPUT bits
     - Field
   * - [19]
     - Party, 1 for the garbler and 0 for the evaluator
   * - [18]
     - Garbler's input bit, ignored for the evaluator
   * - [17:16]
     - Must be 2'b00
   * - [15:0]
     - OT index, ignored for the garbler

The word 32'hFFFF_FFFF is a no-operation that you can use as padding. Every
other ``OP_OUTPUT`` word is an output.

Egress records
==============

Every record is one beat with ``m_axis_tlast`` = 1. Bits not listed are zero.

.. list-table::
   :header-rows: 1

   * - ``m_axis_tuser``
     - Name
     - ``m_axis_tdata``
   * - 2'b00
     - ``REC_TABLE``
     - [127:0] TG, [255:128] TE
   * - 2'b01
     - ``REC_GARBLER_LABEL``
     - [127:0] garbler input label
   * - 2'b10
     - ``REC_DECODE``
     - [0] bit 0 of the wire's zero label
   * - 2'b11
     - ``REC_ERROR``
     - [7:0] error code, [63:32] offending instruction word or zero

.. list-table::
   :header-rows: 1

   * - Instruction
     - Record
   * - ``OP_XOR``, evaluator ``OP_INPUT``, no-operation
     - None
   * - ``OP_AND``
     - ``REC_TABLE``
   * - Garbler ``OP_INPUT``
     - ``REC_GARBLER_LABEL``
   * - ``OP_OUTPUT``
     - ``REC_DECODE``

Records leave in the program order of the instructions that make them,
whatever order those instructions finish in.

Function
========

Hash
----

AES is AES-128 encryption as in FIPS-197, with the 11 configured round keys.
Round key 0 is added first and round key 10 last, in the final round, which
has no MixColumns. A 128-bit value v maps to an AES block, a round key or a
result with byte 0 equal to v[127:120]. The hash H is built from the linear
orthomorphism sigma as follows::

   sigma(x) = { x[127:64] ^ x[63:0], x[127:64] }
   H(x, T)  = AES(sigma(x) ^ T) ^ sigma(x) ^ T

A tweak T has 128 bits. Bits [127:126] hold the domain, [125:64] the session
number S and [63:0] a counter.

.. list-table::
   :header-rows: 1

   * - Domain
     - [127:126]
     - Counter [63:0]
     - Used for
   * - Gate
     - 2'b00
     - 2g or 2g + 1
     - AND gates, g counting ANDs
   * - Expansion
     - 2'b01
     - {t[56:0], i[6:0]}
     - Column i of tile t
   * - Garbler input
     - 2'b10
     - k
     - Garbler INPUTs, k counting them
   * - Unused
     - 2'b11
     - none
     - none

The counters g, k and t start at 0 when a configuration is applied. Tgate(n),
Texp(t, i) and Tgi(k) below denote these tweaks.

Expansion
---------

Column i of tile t is::

   c(t, i) = H(seed_i, Texp(t, i)) ^ (D[i] ? u(t, i) : 0)

where u(t, i) is column i of the correction packet of tile t. The labels of a
session are numbered n = 0, 1, 2 and so on, and label n = 128t + r
(r = 0 to 127) has bit i equal to bit r of c(t, i). Its OT index is
n mod 65,536, so the index wraps at 65,536 while the tile count t does not
wrap within a session.

Gates
-----

Each wire w holds a zero label W(w), the label of value 0. The label of
value 1 is W(w) ^ D.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Instruction
     - Result
   * - XOR r = a, b
     - W(r) = W(a) ^ W(b)
   * - AND r = a, b
     - Half gates, given below, and a ``REC_TABLE`` record (TG, TE)
   * - Evaluator INPUT r, index j
     - W(r) = the label with OT index j inside the window, which is then
       consumed
   * - Garbler INPUT r, bit x
     - W(r) = H(D, Tgi(k)), then k is incremented, and a
       ``REC_GARBLER_LABEL`` record carries W(r) ^ (x ? D : 0)
   * - OUTPUT a
     - A ``REC_DECODE`` record with bit 0 of W(a)

An AND gate with A0 = W(a), B0 = W(b), pa = A0[0] and pb = B0[0] uses the
tweaks j0 = Tgate(2g) and j1 = Tgate(2g + 1), then increments g::

   TG   = H(A0, j0) ^ H(A0 ^ D, j0) ^ (pb ? D : 0)
   WG   = H(A0, j0) ^ (pa ? TG : 0)
   TE   = H(B0, j1) ^ H(B0 ^ D, j1) ^ A0
   WE   = H(B0, j1) ^ (pb ? (TE ^ A0) : 0)
   W(r) = WG ^ WE

The same wire can be given as both operands (an XOR of a wire with itself
gives the label 0), and the result wire can equal an operand. A wire that has
not been written in the session holds an unspecified label, and reading it is
not an error.

Session number
==============

You must never repeat a session number under the same offset or the same
seeds, across resets and across engines. The engine cannot check this rule.
A repeated garbler input tweak gives two garbler input labels with the same
zero label, and two such records for different bits XOR to the offset. A
repeated expansion tweak repeats the column pads, so the correlated labels of
the two sessions differ by the offset on every row where the evaluator's
choice bits differ.

OT index window
===============

L is the oldest unconsumed OT index, 16 bits wide and 0 when a configuration
is applied. For an evaluator INPUT with index j, let
d = (j - L) mod 65,536. The INPUT refers to the label d places after label L
in the session, and the engine treats it as follows:

- If d >= 256 - (L mod 2), the index is outside the window and the INPUT
  fails with ``ERR_OT_WINDOW``. This covers an index already consumed below L.
- From release 1.1, if the label's tile had no accepted correction packet
  when the INPUT's beat was accepted, the INPUT fails with
  ``ERR_CORRECTION_ORDER`` (see Correction order below).
- If the label inside the window has already been consumed, the INPUT fails
  with ``ERR_OT_CONSUMED``.
- If the label has not yet been produced, the INPUT waits for it.
- Otherwise the INPUT takes the label.

With L = 1, for example, indices 1 to 255 are legal and 256 is not. With
L = 65,500 the legal indices are 65,500 to 65,535 and 0 to 219. Inside the
window the order of evaluator INPUTs is free.

Host ordering rule
==================

The engine cannot deadlock if you keep to these rules and ``m_axis_tready``
is high often enough for the records to drain:

a. Every OT index of the session, from 0 up, is consumed exactly once by an
   evaluator INPUT.
b. The correction packet of tile t stands in the stream before every
   evaluator INPUT with an index in tile t, that is labels 128t to
   128t + 127 of the session, counted past the 16-bit wrap.
c. The correction packet of tile t stands after every evaluator INPUT of a
   label below 128(t - 2).

From release 1.1 the engine detects every breach of rule b, from stream
order alone, and fails the INPUT with ``ERR_CORRECTION_ORDER``. Release 1.0
let such an INPUT wait for its label, and it could stall until reset. A
skipped index holds L, so a later INPUT fails with ``ERR_OT_WINDOW`` once its
index is 256 or more past the skipped one.

Releases up to 2.3, and releases 1.1 and 1.2 of the 1,066.7 MHz line, do not
detect a breach of rule c or a skipped index that leaves a correction packet
waiting, and can stall until reset. From release 2.4 the 1,200 MHz grade ends
such a stall in ``ERR_CORRECTION_STALL``. The outcome follows from stream order
alone. Once every instruction ahead of correction packet t has completed, the
packet is taken exactly when L >= 128(t - 4) + 116, with L counted past the
16-bit wrap. Otherwise the engine ends in ``ERR_CORRECTION_STALL``, whose
record follows the records of every instruction ahead. From release 2.5 the
stall also comes before the fault of a beat of another kind, or of kind 3,
right behind beat 0 or beat 1 of the packet, which release 2.4 reported in its
place. Correction beat 0, 1 or 2 with a fault of its own fails with that fault,
and a later beat of the packet is never examined (Errors). A breach of rule c
that keeps L at or above that bound is absorbed and completes with the same
records in the same cycles as a stream that keeps the rule. A skipped index k
ends in ``ERR_CORRECTION_STALL`` at the first correction packet t with
128(t - 4) + 116 > k, unless an INPUT 256 or more past k stands ahead of that
packet, which fails with ``ERR_OT_WINDOW`` first. Rule c stands as written,
because it is the rule that you can keep without knowing the engine's buffers.

Correction order
================

This check is part of release 1.1. Let C be the number of correction packets
of the session whose beat 63 has been accepted. C is 0 after reset and when a
configuration is applied. An evaluator INPUT that refers to session label
n = L + d breaches rule b when floor(n / 128) >= C, with C taken when the
INPUT's beat is accepted, not when the INPUT issues. A correction beat accepted after
the INPUT's beat never makes it legal, and the outcome does not depend on FIFO
depth, hash load or ``m_axis_tready``. Releases 1.1 to 2.4 could fail an INPUT
outside the window with ``ERR_CORRECTION_ORDER`` in place of ``ERR_OT_WINDOW``
when it issued while the oldest index moved. Releases 1.2 and 2.5 cannot.

The engine holds L and the index in 16 bits, so it knows the tile of n only
modulo 512, as index bits [15:7]. For an INPUT inside the window that tile
lies between C - 3 and C + 2, so the rule is decided exactly as
((j[15:7] - C) mod 512) < 256, with C counted in 9 bits that wrap.

The checks on one INPUT apply in this order: format, window, correction order,
consumed. An INPUT outside the window that also breaches rule b therefore
fails with ``ERR_OT_WINDOW``. A consumed label was made from a correction
accepted earlier, so the last two checks never both apply. Garbler INPUTs
ignore the index, so of these checks only the format applies to them. A
stream that keeps all three rules sees no change from release 1.0 in any
record or in any cycle.

Shared resources and ordering
=============================

Wherever two requests meet on one address or resource, the outcome at the
ports is the one given below. Where only the timing changes, the order is
free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two accesses to one label bank in one cycle
     - A write booked at an earlier issue wins, and the instruction that
       would read or write that bank in the same cycle waits at issue. Only
       the timing changes.
   * - Two operands in one bank
     - Read in two cycles. Only the timing changes.
   * - One wire as both operands
     - Read once. The function above applies unchanged.
   * - Read of a wire with a pending write of an AND or an INPUT
     - The reader waits for the write and gets the new label.
   * - Read of the wire that the XOR issued in the previous cycle writes
     - Taken from the bypass, with no wait.
   * - Write to a wire with a pending write (write after write)
     - The writer waits for the pending write to land, so the later
       instruction's label stays.
   * - Write to a wire that an earlier instruction reads
     - Operands are read at issue, so the earlier instruction gets the old
       label.
   * - Reorder buffer slot for index j + 256 while j is unconsumed
     - A slot is refilled only when both labels of its word have been
       consumed. A legal INPUT never waits for a slot, and the order inside
       the window is free.
   * - Hash slots wanted by the sequencer and the expander
     - The sequencer's booked slots win, and the expander pauses while an AND
       or a garbler INPUT waits at issue. The order is free. Label output
       slows while gates use the hash.
   * - Records finishing out of program order
     - Sent in program order.
   * - ``m_axis_tready`` low
     - The output record holds. The record buffer fills, instructions that
       make records wait at issue, the instruction FIFO fills and
       ``s_axis_tready`` falls. No record is lost, repeated or reordered.
   * - Ingress beat whose destination is full
     - The beat is held, at most one more beat is taken into the input
       register, ``s_axis_tready`` falls, and no later beat of any kind
       passes them.

Configuration in flight
-----------------------

A configuration's first beat waits at the ingress as a held beat does
(Shared resources and ordering), until every earlier instruction has
completed and handed its record to the egress. The configuration is then
applied. The counters g, k, t and L restart at 0, the expander and the
reorder buffer are cleared (labels and unused corrections of the old session
are discarded), and the labels in the label store become unspecified. The
expander starts tile 0 once beat 70 has been accepted. Records of the old
session still waiting in the egress leave before any record of the new one.

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 6 26 54 14

   * - Code
     - Name
     - Cause
     - [63:32]
   * - 1
     - ``ERR_KIND``
     - Beat with ``s_axis_tuser`` = 2'b11
     - Zero
   * - 2
     - ``ERR_OFFSET_BIT0``
     - Configuration beat 0 with D[0] = 0
     - Zero
   * - 3
     - ``ERR_CONFIG_LENGTH``
     - Configuration packet with TLAST on a beat other than 70, without
       TLAST on beat 70, or cut short by a beat of another kind
     - Zero
   * - 4
     - ``ERR_CORRECTION_LENGTH``
     - Correction packet with TLAST on a beat other than 63, without TLAST
       on beat 63, or cut short by a beat of another kind
     - Zero
   * - 5
     - ``ERR_NOT_CONFIGURED``
     - Correction or instruction beat before the first valid configuration
       since reset
     - Zero
   * - 6
     - ``ERR_OT_WINDOW``
     - Evaluator INPUT outside the window
     - Word
   * - 7
     - ``ERR_OT_CONSUMED``
     - Evaluator INPUT of a consumed label inside the window
     - Word
   * - 8
     - ``ERR_INPUT_FORMAT``
     - INPUT with [17:16] not zero
     - Word
   * - 9
     - ``ERR_CORRECTION_ORDER``
     - Evaluator INPUT whose label lies in a tile whose correction packet had
       not been accepted in full when the INPUT's beat was accepted (from
       release 1.1)
     - Word
   * - 10
     - ``ERR_CORRECTION_STALL``
     - Correction beat waiting at the ingress for a tile buffer that no
       accepted instruction can free (from release 2.4, on the 1,200 MHz
       grade)
     - Zero

A beat error is found on the beat that shows it (a missing TLAST on the last
beat, a cut-short packet on the beat of the other kind). When one beat shows
several faults, the code is the first that applies in this order:
``ERR_KIND``, the length error of the open packet, ``ERR_NOT_CONFIGURED``,
``ERR_OFFSET_BIT0``, the length error of the beat's own packet. A correction
beat 0, 1 or 2 with a fault of its own fails with that fault and never ends
in ``ERR_CORRECTION_STALL``. A later beat of a correction packet that stalls
is never examined. An INPUT with a bad format fails with
``ERR_INPUT_FORMAT`` before its index is looked at, and an evaluator INPUT is
checked for the window, then the correction order, then a consumed label.

After an error the engine behaves exactly as follows:

- Every instruction ahead of the error in stream order completes and sends
  its record. Instructions in the same beat before a failing instruction
  count as ahead of it.
- One ``REC_ERROR`` record follows them, and no record follows it.
- From the cycle after that record is first presented until reset,
  ``s_axis_tready`` is high and every beat is accepted and discarded,
  whatever it holds.

Only a reset leaves this state. The following are not errors: reading an
unwritten wire, one wire as both operands, the ignored fields, TLAST on an
instruction beat, and operands or results in one bank.

Reset
=====

``rst_n`` is the only reset, and it belongs to the ``clk`` domain. You must
hold it low on at least 4 consecutive rising edges of ``clk``, with ``clk``
running and ``test_mode`` at 0. At the ports a reset looks as follows:

- ``s_axis_tready`` and ``m_axis_tvalid`` are low from the fifth rising edge
  of ``clk`` after ``rst_n`` falls at the latest, and stay low until the
  reset has been released.
- A reset in mid-traffic discards everything that the engine holds,
  including accepted beats, instructions in flight, the configuration and
  records not yet sent. A record being presented is withdrawn.
- ``s_axis_tready`` rises no later than the eighth rising edge of ``clk``
  after ``rst_n`` rises. A beat offered earlier waits.
- The engine is then unconfigured, so the first packet must be a
  configuration, and the label store holds unspecified labels.

The scan clock has no reset. In mode ``shift`` the internal reset is held
inactive, ``rst_n`` has no effect and the chains load every flop. No signal
crosses between ``clk`` and ``scan_clk``. The state after shift is arbitrary,
so you must reset the engine before you use it in mode ``func``.

Performance figures
===================

The testbench measures each figure at the ports with ``m_axis_tready`` held
at 1. Every gate in these programs has its two operands and its result in
three different banks, and no instruction reads or writes a bank in a cycle
in which an earlier instruction's write is booked there, as the host's
compiler places them. Other placements are correct but slower. The targets
are in *Neversink-GCE engine specification* (Performance targets).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Line
     - Stimulus
     - Measurement
   * - ``FIGURE round_units R``
     - None
     - ``gce_pkg::ROUND_UNITS`` as built
   * - ``FIGURE and_interval_cycles X``
     - A long run of ANDs, each followed by 40/R - 1 independent XORs, all
       queued before the first issues
     - Cycles between the ``REC_TABLE`` records of AND n and AND n + m,
       divided by m, with m at least 16
   * - ``FIGURE and_latency_cycles N``
     - AND r = a, b followed at once by AND s = r, c
     - Cycles between the two ``REC_TABLE`` records, which equals the issue
       distance because both take the same path to the egress. The largest
       over the bank combinations run.
   * - ``FIGURE xor_dependent_cycles N``
     - OUTPUT a, then a chain of M XORs, each reading the result of the one
       before and the first reading a, then OUTPUT of the last result
     - With T(M) the cycles between the two ``REC_DECODE`` records,
       N = (T(M2) - T(M1)) / (M2 - M1) for two lengths such as 8 and 24.
       The largest over the bank combinations run.
   * - ``FIGURE label_interval_cycles X``
     - Evaluator INPUT j, then OUTPUT of its wire, for j = 0 to N - 1, queued
       at once, with each correction packet as early as host ordering rule c
       allows
     - Cycles between the ``REC_DECODE`` records of labels 128 and 640,
       divided by 512
