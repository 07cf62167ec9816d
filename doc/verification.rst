============
Verification
============

The engine is verified at its ports by one self-checking testbench, written
from *Neversink-GCE engine interface* and checked against a SystemVerilog
reference model. Sign-off runs the bench in Verilator on the RTL, on the
synthesized netlist and on the final netlist, measures coverage, and draws
mutants. A few own scripts cover what sign-off does not judge.

Reference model
===============

The model (``model/gce_model_pkg.sv``) computes AES-128 from the eleven
configured round keys, the hash H(x, tw) with sigma and the three tweak
domains, counter-mode expansion with corrections and the transpose, half-gate
garbling with free XOR, garbler input labels, output decoding bits and the
record stream in program order, error records included. Every run starts
with a self-test of the model: the FIPS-197 vectors of appendices A.1, B and
C.1 (typed into ``tests/cases/fips197_vectors.svh``), the evaluation of a
garbled AND gate for all four input pairs, and the correlated-OT property of
one expanded tile.

Testbench
=========

The bench (``tb/gce_engine_tb.sv``, with the stream builder in
``tb/gce_tb_pkg.sv``) builds legal programs that keep the host ordering rule,
drives the ingress with AXI4-Stream timing, and compares every egress record
(kind, data and TLAST) in order with the model. Nothing extra may arrive,
and a record must hold while it is stalled. A watchdog ends a run after
1,000,000 cycles, or after 20,000 cycles without progress. A passing run ends
with ``BENCH PASS``.

Every evaluator INPUT carries noise in bit 18, which the engine ignores for
the evaluator, so every run holds that rule against the model. The bench also
checks that each configuration packet spans more cycles, from the transfer of
beat 0 to that of beat 70, than the hash latency (``HASH_LATENCY``, 21). The
expander relies on that margin, because it drops every hash result that
returns after a new configuration until it makes its own first request, and
it makes none before beat 70.

The workload run compares its figures with the targets of *Neversink-GCE
engine specification* (Performance targets), which the bench takes for the
``ROUND_UNITS`` that it is built with, and ends in ``BENCH FAIL`` on any
miss after printing every figure line.

The design's own assertions (the sequencer protocol in the hash) stop the run
with a fatal error. A four-state simulator carries on after ``$error``, so a
run could otherwise fire an assertion and still end in ``BENCH PASS``. The
bench holds the assertions off until it releases its first reset, because
the state before that reset is arbitrary and the internal reset does not mark
it: it reaches the core four edges after ``rst_n`` falls, and ``test_mode``
masks it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - workload
     - Expansion, 48 AND gates each followed by 40/R - 1 independent XOR
       gates, dependent AND pairs over eight bank combinations, dependent XOR
       chains of 8 and 24 over six bank combinations, 1,500 mixed
       instructions. Prints the five figure lines and fails on a missed
       target.
   * - expand
     - Four tiles consumed in shuffled blocks, every label checked through
       OUTPUT records and through XOR folds into AND tables.
   * - xor_chain
     - Dependent XOR chains over all sixteen result and operand bank pairs,
       the bypass on either operand, reads two instructions back.
   * - same_bank
     - Both operands in one bank, a wire XORed and ANDed with itself, results
       written in place.
   * - wire_reuse
     - Write after write behind unread AND results, inputs behind pending
       ANDs, reads of pending results.
   * - window
     - The window limit with the oldest index odd and even, the full 16-bit
       wrap (about 65,500 labels), indices past the window
       (``ERR_OT_WINDOW``) and consumed indices (``ERR_OT_CONSUMED``).
   * - garbler
     - Garbler inputs among evaluator inputs, a burst of 16, AND gates on
       garbler labels. Then a session of 65,600 garbler inputs with an AND
       gate every 16,384, which carries the garbler input counter out of its
       low 16-bit chunk (332,879 cycles, about 6 s in Verilator).
   * - backpressure
     - Random ingress gaps and random ``m_axis_tready``, including a
       300-cycle egress hold.
   * - illegal
     - Every error code in its own section between resets, packets cut short
       by another kind, and the discarding of beats after the error record.
   * - reconfig
     - A configuration behind AND gates in flight with a new session number,
       a renumbered session behind garbler inputs, two configurations back to
       back.
   * - reset
     - Reset at its minimum length in each phase of a transfer (beat offered,
       configuration beat waiting, beat accepted, record stalled, record
       accepted), and a longer reset. Every program after a reset offers its
       first beat in the first cycle after ``rst_n`` rises.
   * - reset_random
     - Random values on every input, ``test_mode``, ``scan_en`` and
       ``scan_clk`` included, then a minimum-length reset and a fully checked
       program.

Each of these checks was seen failing once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Seen failing on
   * - Design assertions stop the run
     - A copy of the hash whose slot assertion lost its ``entry_open`` term.
       The expand run stops at 78 ns, and a four-state run of
       ``reset_random`` stops at 324 ns, each with ``entry into an occupied
       slot`` and without ``BENCH PASS``.
   * - Assertions held off until the first reset
     - The bench as it was, which armed them from time zero. A four-state run
       of ``reset_random`` stops at 2.8 ns, in the random phase, with
       ``seq_start4 without seq_want and seq_free4``. Two-state runs from a
       random start (Verilator, ``+verilator+rand+reset+2``) of
       ``workload`` and ``reset_random`` stop at time zero with
       ``seq_in_valid outside a booked entry`` for seeds 1 and 3.
   * - Configuration packet against the hash latency
     - ``HASH_LATENCY`` set to 80 in a copy of the package. Every run stops
       at its first configuration with ``configuration packet of 71 beats
       spans 70 cycles, not more than the hash latency of 80``.
   * - Bit 18 of an evaluator INPUT
     - A copy of the sequencer that decodes an evaluator INPUT with bit 18
       set as a garbler INPUT. The bench as it was passes it, and the expand
       and window runs now fail at their first ``REC_DECODE`` of such a
       label.
   * - Garbler input counter
     - Mutant 95 below. The garbler run fails at record 512 of
       ``garbler_count``.
   * - Performance targets
     - The faults ``hash_slot_when_free`` (AND interval 26.00 against 20)
       and ``xor_no_bypass`` (dependent XOR 2.00 against 1), which the
       workload run passed before, and a copy of the bench with the latency
       and label targets set to 26 and 4. With ``ROUND_UNITS`` = 1 the run
       passes at 40, 45, 1 and 10 cycles.

Extra benches
=============

Two more benches run beside the engine bench in the coverage and mutant
checks. They never run on the netlists, and at a release sign-off judges
coverage and mutants by the engine bench alone.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Bench
     - What it checks
     - Seen failing on
   * - ``gce_engine_tb`` with ``tb/gce_clock_gate_check.sv``
     - Four runs of the engine bench (workload, xor_chain, window and
       reset_random), with a checker bound to every
       clock gate. Each rising edge of the gated clock must come with a
       rising edge of its clock, so the clock must be high when the gated
       clock rises. One bind places the checker in every ``gce_clock_gate``
       and compares ``clk_out`` with ``clk_in``. A second bind places it in
       every ``ICGx1_ASAP7_75t_R`` cell and compares ``GCLK`` with the clock
       root (``scan_clk`` when ``test_mode`` is 1, else ``clk``), because the
       mutant runs read a flattened engine in which only the cells remain.
     - A copy of the RTL in which the ICG cell of the reorder buffer's state
       gate takes the inverted ``clk_in``. Every run stops within 4 ns
       with ``gated clock rose while its clock was low`` in
       ``u_reorder.u_state_gate`` (runs mut_m9 and mut_m9_cover). Mutant 9
       trips the cell check in the same gate.
   * - ``gce_counter_tb`` (``tb/gce_counter_tb.sv``)
     - ``gce_counter`` at a width of 16 bits in 4-bit chunks, against a
       plain reference count in every cycle. It runs 20,000 cycles of random
       increments and rare clears, then clears, idles and counts across each
       chunk edge while the full flags are set, and then counts through the
       whole range twice. The run fails unless every chunk received at least
       two carries.
     - A copy of ``gce_counter`` whose second full flag is stuck at 0. The
       run fails in cycle 352 with count 0000 against 0100 (run
       mut_m14_cover).

The clock gate check must stay out of the engine bench, because sign-off
fails a bench that runs on the netlists when it binds into a module of the
design (item ``bench/inside`` of the design check). Verilator accepts a bind
whose module has no instance, as in a flattened netlist, and binds nothing.
The extra bench names the engine bench's files again, so if you change them,
change its list in each configuration (``signoff/gce_engine_rel12.toml``
and ``signoff/gce_engine_1200_rel25.toml``) to match.

Figures
=======

The workload run prints the figures that the specification's goals read.
The values below are from the sign-off run of the lock, design and bench
checks on commit c72b25d, with ``ROUND_UNITS`` = 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - ``round_units``
     - 2
     - 1 or 2
   * - ``and_interval_cycles``
     - 20
     - 20
   * - ``and_latency_cycles``
     - 27
     - at most 28
   * - ``xor_dependent_cycles``
     - 1
     - 1
   * - ``label_interval_cycles``
     - 5
     - 5

Coverage and mutants
====================

The figures below come from run base_source (``signoff run
signoff/gce_engine.toml --only lock,design,bench,coverage,mutants``, release
1.0's sources), with the two extra benches. Coverage is the same with the
engine bench alone. On the sources of releases 1.2 and 2.5 the sign-offs
of run r26 read 99.8% of lines, 99.7% of branches, 96.7% of mutants and
100% of control mutants; at a release, which counts the design's own bench
alone, 93.3% of mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - All benches
     - Engine bench alone
     - Bar
   * - Lines
     - 99.8% (836 of 838)
     - 99.8%
     - 90%
   * - Branches
     - 99.7% (339 of 340)
     - 99.7%
     - 90%
   * - Mutants caught
     - 96.7% (29 of 30)
     - 93.3% (28 of 30)
     - 26 of 30
   * - Control mutants caught
     - 100% (20 of 20, one more proved equivalent)
     - 100%
     - 14 of 20

The garbler run catches mutant 95, bit 9 of the next value of the garbler
input counter's low chunk stuck at 0, at garbler input 512. The stuck bit is
the register's input after the clear multiplexer, so bit 9 of the count can
never rise.

The extra engine bench catches mutant 9, the clock input of the reorder
buffer's state clock gate inverted, in run ``xor_chain`` (run base_source). The
label state registers then load on the falling edge of ``clk``, and the
label lookup answers one cycle early for a query whose word is written in
that cycle. The records stay the same, and the interface leaves their timing
free, so no check at the ports can catch it. In a netlist the paths into the
label state become half-cycle paths, which synthesis of the mutated RTL
still meets, by 1.9 ps at its estimate. The engine bench alone still lets
the mutant survive, and so it survives at a release.

Mutant 14 survives. It holds the full flag of the garbler input counter's
second chunk at 0, and the flag marks bits 31:16 of the count as all ones,
so the count first goes wrong at garbler input 2^32 (4,294,967,296). At one
garbler INPUT per 5 cycles that is about 2.1e10 cycles, three to five days
at the 55,000 to 90,000 cycles per second that Verilator gives this bench.
The counter unit bench fails on the same change at 4-bit chunks, but it
cannot catch the mutant. Sign-off places each mutant inside its flattened
copy of the engine, and the unit bench builds ``gce_counter`` from the
unchanged RTL. In run base_source it passed with mutant 14 selected.

Own checks
==========

Each of these was seen failing once on a bad input made for the purpose.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Check
     - What it holds
     - Seen failing on
   * - ``make scan-sim``
     - Traces every chain from ``scan_out[i]`` back to ``scan_in[i]``,
       requires 16 balanced chains holding every scan flop, then shifts a
       distinct pattern through each chain in a four-state simulation and
       compares the output at the traced length and polarity.
     - A cut chain, two chains with swapped tails, one flop with its scan
       enable tied low. On the final netlist of run route9 all 16 chains of
       833 to 834 flops shift correctly.
   * - ``make reset-sim``
     - A four-state simulation of the RTL from an unknown state, with the
       minimum reset. No control output may be unknown after reset.
     - A copy of the RTL whose ingress valid register lost its reset. It also
       found ``m_axis_tuser`` unknown in the first RTL, which was fixed.
   * - ``make check-floorplan``
     - Utilization, aspect, macro keep-outs, orientation and grid, pin sides,
       scan chains, routing layers, and the flow's layer settings.
     - Each item on a DEF or settings file made wrong in that item.
   * - ``make check-slvt``
     - SLVT share of the cells, at most 32%.
     - A DEF and a netlist with 43% and 50% SLVT.
   * - ``make check-grid-tracks``
     - Share of routing tracks that the power grid takes on M2 to M7, at
       most 30%.
     - A grid with wide M6 straps (60%) and a strap on M8.
   * - ``make check-gds-layers``
     - No shape on M8, M9, V7, V8 or any layer above M7 in the GDS.
     - A GDS with shapes on M8, V7, M9 and an unmapped layer.
   * - ``make check-feed-points``
     - The committed supply sources match the placed die.
     - A die that differs from the committed file.
   * - ``make check-views``
     - The hand-off views read back: the LEF abstract (die, port sides and
       layers, nothing above M7, supply pins on every feed point), the
       Liberty model at each corner against the routed design on one path of
       each port group (within 2 ps), the netlist linked with its ports, and
       the layer check on the released GDS.
     - A LEF with a moved pin, an M8 shape or a moved strap, a Liberty model
       without an arc, a netlist with a renamed port or an unknown cell, and
       a GDS with an M8 shape (``tests/faults/damage_view.py``).
   * - ``make clock-report``
     - Skew and insertion delay at the registers and SRAM clock pins, by
       unit with the buffers and clock gates from the mux, each ingress and
       ``s_axis_tready`` register's signed offset from the mean, the SRAM
       clock advance, clock pin slews and the hold cell count, a corner at a
       time. The grade's checks set the specification's aims for release
       2.1 (mean, skew, port offsets at FF, SRAM advance at SS); an aim
       missed under a row ``own:clock_report:ITEM`` of ``tb/pending`` is
       printed as open, any other miss fails.
     - Constraints with ``test_mode`` at 1, which leave the register clock
       pins without a clock; release 2.0's final layout against the
       grade's aims, which fails on the mean at SS and FF and on 119 port
       registers after the mean at FF (run r18).
   * - ``make check-place``
     - Constraints that match nothing, unconstrained endpoints, illegal
       macros and unconnected supplies after global placement.
     - A constraint file with a misspelt port and missing output delays, and
       a database with overlapping macros and a disconnected supply pin.

Release 1.1: correction order
=============================

The change's testbench and model are part of ``eco/correction_order.patch``
and run on its copy of the sources (``make eco1-src``). The model applies
the checks of an evaluator INPUT in the order format, window, correction
order, consumed. It keeps C as the count of corrections whose beat 63 it has
taken, cleared by a configuration, and works out the label n = L + d exactly,
not modulo 512. The cases join the existing runs after their old traffic, so
the twelve runs stay within the design check's limit.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Run
     - Program
     - What it holds
   * - window
     - ``order_even_two_tiles``, ``order_odd_two_tiles``,
       ``order_even_three_tiles``, ``order_odd_three_tiles``
     - L even and odd, windows over two and three tiles, a legal INPUT and
       a breach on each side of the boundary (for example L = 131, C = 3:
       INPUT 383 legal, 384 fails)
   * - window
     - ``order_outside_window``
     - C = 1, L = 10, INPUT 300 gives ``ERR_OT_WINDOW``, not code 9
   * - window
     - ``order_wrap_after``
     - INPUT 65,152 right after correction 511 is legal, indices 0 to 63
       past the wrap are legal, and index 128 (label 65,664, tile 513)
       fails with correction 513 held back
   * - illegal
     - ``order_slot3``
     - Instruction 3 of a beat breaches. Instructions 0 to 2 send their
       records first and 4 to 7 send none
   * - illegal
     - ``order_format_first``
     - A breaching INPUT with bit 16 set gives ``ERR_INPUT_FORMAT``
   * - illegal
     - ``order_boundary``
     - INPUT 128t in the first instruction beat after beat 63 of correction
       t is legal with the correction FIFO full (t = 1), full for about 600
       cycles (t = 2) and drained (t = 3). The same INPUT in the last beat
       before correction 4 fails
   * - illegal
     - ``order_wrap_before``
     - L = 65,281, C = 511: INPUT 65,407 is legal and index 65,535 fails
   * - backpressure
     - ``order_stall_full``, ``order_stall_empty``, ``order_stall_egress``
     - A breach followed by five instruction beats and then its correction,
       with the instruction FIFO full, with it empty, and with
       ``m_axis_tready`` low for 400 cycles. Each ends in the error record
   * - reconfig
     - ``reconfig_order``
     - A new configuration clears C: INPUT 0 before correction 0 fails
   * - reset
     - ``reset_order_traffic``, ``reset_order``
     - A reset after 29 records of traffic with C = 3, then INPUT 0 of the
       new session before correction 0 fails

The bench prints one digest line for each program, over the kind, data and
cycle of every record. All 40 programs of release 1.0, in all twelve runs,
give the same digest on the changed RTL as the release 1.0 bench on the
release 1.0 RTL, so no record of a legal stream moved by a cycle. On the
release 1.0 RTL the new breach cases fail: four stall until the watchdog and
eight take the label where the error is due. The two that check only the
order of the earlier checks pass on both.

Eight faults were planted in copies of the changed RTL, and each was caught:
the plain 9-bit tile compare (``window_wrap``), a plain compare with a
16-bit count (``order_wrap_after``), the check dropped, C counted a cycle
behind the compare (``order_boundary``), the correction order weighed before
the window (``order_outside_window``), a configuration that keeps C
(``reconfig_order``), the flag left in the reported word, and the sequencer's
format check reading bit 16. The first and the third are ``[[fault]]``
entries of ``signoff/gce_engine_eco1.toml``.

The bench takes about 20.5 s on the changed sources, against 13 s before,
mostly for the two walks of 65,000 labels to the wrap.

Release 2.0: the 1,200 MHz grade
================================

The grade runs release 1.1's sources and the locked testbench unchanged, so
its design, bench, coverage and mutant checks are release 1.1's, run by
``signoff/gce_engine_1200.toml`` with the grade's period in its design file.
At the grade's period the bench gives one AND gate every 20 cycles (60.0 a
microsecond) and a label every 5 (240.0 a microsecond).

The grade's configuration plants release 1.1's faults that apply to a
fresh layout: the ten bench faults on release 1.1's sources, and the own
checks' faults on the grade's layout and views, among them the floorplan
check, which runs on the grade's placed DEF. Its frozen check holds pins,
pin order and outline to release 1.1's final DEF. Every own check above
runs on the grade's layout by ``make g1200-signoff`` (run r16).

The ingress tuning stage of the grade's flow (``flow/ingress_tune.tcl``,
``flow/ingress_tune.py``) is a step of the flow, not a check, and sign-off
judges its result. Its last reading of the tuned layout gave +1.0 ps of setup
and +3.3 ps of hold, where sign-off read +1.7 ps and +3.6 ps.

Release 2.2: the SRAM clock gates
=================================

Release 2.2's RTL change, ``eco/sram_clock_gate.patch``, puts a
``gce_clock_gate`` in each SRAM wrapper. It adds no port and no function,
so the locked testbench runs unchanged: ``signoff/gce_engine_1200_eco1.toml``
runs it on the grade's patched copy of the sources and on every netlist of
the ECO's layout, with the same two extra benches. The clock gate check of
the first extra bench binds into every ``gce_clock_gate``, the eleven new
ones among them, in four runs of the engine bench. Layout D's sign-off ran
the engine bench 16 of 16, the gate-level runs 24 of 24 and the two mutant
checks, and caught its 11 planted faults (run r20); the release run plants
the rest.

A macro that sees no clock edge keeps its last read data, where the model
of an edge with ``ce_in`` low gives unknown data. The bench passes on both,
so it shows that no consumer samples read data of a cycle with ``ce`` low,
and nothing more. A mutant that ties an enable high changes only an idle
SRAM's pins and so cannot be caught at the ports; the configuration's
mutant check runs on the patched sources as it does on release 1.1's.

``make sram-duty`` (``scripts/sram_duty.sv``, ``scripts/duty.mk``) binds a
counter into the three SRAM wrappers and counts, from the first edge after
a complete reset, every cycle and the cycles with the wrapper's ``ce``
high, in whole runs of the engine bench in the four-state simulator. A
failing test, a missing or repeated SRAM, an empty count or an unknown
enable fails it; each was seen failing once (a bind to a misspelt wrapper,
a test that does not exist, a reset held low, an enable tied to X).

Release 2.3: the spare modules
==============================

Release 2.3 adds no RTL, so ``signoff/gce_engine_1200_eco2.toml`` runs the
same benches on release 2.2's patched sources and on the netlists of the
spare layout; the spare registers hold D low and take no part in a run.
Two own checks cover the spares.

``make spare-report-eco2`` (``scripts/spare_report.py``) reads the final DEF
and netlist. It fails where a module is missing, incomplete or of the wrong
masters, where the modules of a unit are not numbered from 00 without a gap,
where a spare output is loaded and ``eco/spare_used.txt`` does not list it,
where a gate input or a D pin is off the module's own TIELO net, where a
register is unclocked or out of its scan chain, and where a logic cell lies
farther than 25 um from a module's centre. The module, load, input,
clock, scan and distance cases were each seen failing once on copies of
release 2.2's final DEF and netlist with 48 modules added by a scratch
script and then damaged, and the report passed on the undamaged copy; the
planted fault ``spare_module_missing``
removes one module's cells from the final DEF and is caught by "47 modules,
not 48".

``make scan-sim`` traces every chain from its ``scan_out`` and shifts a
pattern through all 16 with the spare registers in them: each chain must
give back its ``scan_in`` after its own length, not inverted. The clock
report gives the spare registers' arrivals on a line of their own and
fails on an unclocked one.

Release 2.4: the correction stall
=================================

Release 2.4's patch, ``eco/correction_stall.patch``, changes the RTL, the
reference model and the testbench together, and
``signoff/gce_engine_1200_eco3.toml`` runs them on the grade's patched copy
of the sources and on the netlists of the ECO's layout. The model decides
each stream's outcome before the run, from stream order alone: correction
packet t stalls when the oldest unconsumed index L is below
128(t - 4) + 116 once the instructions ahead have completed, and then ends
in code 10 with [63:32] zero, after the length and kind checks of its own
beats and after every earlier error.

The new cases go into existing runs, after each run's release 2.3 content,
so the sign-off command's limit of twelve runs holds:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Cases
   * - ``illegal``
     - A rule c breach that stalls, at correction 4 and at correction 7, and
       a skipped index (115, the window filled to 369) followed by the
       correction that waits on its word: code 10 at exactly 18 cycles after
       the last INPUT's beat is accepted, which is the specification's
       c + 13 with the take 5 cycles after that beat. The refill cases at
       c + 15 and c + 16 (20 and 21 cycles). Breaches with L exactly at the
       bound, absorbed with release 2.3's records. Then reset and a session
       that works.
   * - ``backpressure``
     - The stall approached with ``m_axis_tready`` low for 600 cycles: with
       4 records held in the egress, with 20 records and OUTPUTs waiting at
       issue, and with the instruction FIFO full (three AND beats ahead)
       when the correction reaches the head. These are checked on records
       and outcome, not on the cycle.
   * - ``window``
     - A legal stream in which the last INPUT ahead of correction 4 waits
       about 55 cycles behind 12 chained ANDs while the other terms hold: it
       completes with no error.
   * - ``reconfig``
     - Eight random streams with early corrections and skipped indices,
       their outcome from the model: three complete, four end in code 10,
       one in ``ERR_OT_WINDOW``.
   * - ``reset``
     - A reset at every cycle from 4 to 20 cycles after the last INPUT's
       beat (before the take, in the stall state, in each filter cycle, at
       the marker, while the record is presented and after it), one while
       discarding, and one while the record is held with ``m_axis_tready``
       low, each followed by a configuration offered in the first cycle
       after release, at the minimum reset length.

In every stall case the bench checks the code, [63:32] zero, every record
ahead in order, no record after, and that the ingress accepts and discards
every beat from four cycles before the record. Every release 2.3 program
gives the same records in the same cycles: all 56 record digests, records and
arrival cycles, match between the release 2.3 RTL and the patched RTL. On the
release 2.3 RTL the runs ``illegal``, ``backpressure``, ``reconfig`` and
``reset`` fail at their first stall case, since release 2.3 has no code 10.

The change's own planted faults are each caught by the bench: the detector
without the sequencer term fires on the legal stream of ``window``
(``stall_no_sequencer_term``), the detector dropped lets the stall cases
reach their own time-out (``stall_detector_dropped``), and the filter one
cycle short brings the record one cycle early (``stall_filter_short``).

The scan shift check traces a chain through a gate whose other inputs are
constant in scan shift, with ``scan_en``, ``test_mode`` and ``rst_n`` at 1,
because the first slot's live flag now takes the flag through its scan
input. With the flag's gate moved onto a register's output on a copy of the
netlist, the trace stopped at the gate and the shift simulation failed.

Releases 1.2 and 2.5: the port faults
=====================================

``eco/port_faults.patch`` adds the cases of both lines and
``eco/stall_first.patch`` those of the grade, and both change the model
where it differed from the interface. The cases go into existing runs after
their earlier content, so the twelve runs stay within the design check's
limit:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Run
     - Programs
     - What they hold
   * - ``window``
     - ``order_timing_take``, ``order_timing_holes_0`` to ``_3``
     - A garbler INPUT, then in one beat an evaluator INPUT of label 0 and
       one of index 431 with corrections 0 to 2 only: the garbler label,
       then ``ERR_OT_WINDOW`` with the instruction in [63:32]. The holes
       programs take labels 1 to 5 first, so the take of label 0 moves L
       from 0 to 6, with 0 to 3 XORs before index 431: ``ERR_OT_WINDOW``
       in each
   * - ``illegal`` (grade)
     - ``stall_fault_kind``, ``_instruction``, ``_config``, ``_second``,
       ``_third``, ``_tlast_0`` to ``_tlast_2``
     - Corrections 0 to 3, INPUTs of labels 0 to 114 and beat 0 of
       correction 4, then a kind-3 beat, an instruction beat or a
       configuration beat, or beat 1 and then a kind-3 beat, or beats 1 and
       2 and then a kind-3 beat: code 10 with [63:32] zero. TLAST on beat 0,
       1 or 2 of correction 4: ``ERR_CORRECTION_LENGTH``
   * - ``reset``
     - ``shift_traffic_0`` to ``_23``, ``shift_after``
     - 24 rounds of a configuration and garbler INPUTs, ANDs, XORs and
       OUTPUTs in flight, then ``clk`` stopped low, mode shift for 4 to 200
       ``scan_clk`` cycles with every other input random, and a return to
       mode func with ``rst_n`` low for 4 edges. The design's assertions stay
       on throughout. A last session is checked in full

On the RTL of releases 1.1 and 2.4 these runs fail as the faults show at the
ports: ``order_timing_take`` ends in code 9 where 6 is expected, the four
``stall_fault`` programs of another kind end in code 1 or 4, and the shift
rounds stop in the hash unit with ``seq_start1 without seq_want and
seq_free1``. On the new RTL every run passes, and the ``reset`` run also
passes on the netlists, whose scan chains the shift loads. The model now
decides the stall when a beat of another kind follows beat 0 or beat 1 of a
packet that must stall, after the length checks of the packet's own beats.

Planted faults in the new sources, each caught by the bench:
``order_refused_while_moving`` (the refusal on any status),
``hash_checks_in_shift`` (the checks armed by the internal reset alone),
``stall_error_first`` (a beat of another kind posted at once) and
``stall_marker_head_code`` (the marker with the held beat's code). The
faults of release 2.4's detector without its sequencer term and of the
detector dropped are rebased onto the changed detector.

Known gaps
==========

- Mutant 14 survives, and mutant 9 survives at a release, for the reasons
  given under Coverage and mutants, in every configuration.
- In the configurations of releases 1.0 to 2.3 the bench does not test
  that rule c stays undetected, because a stall cannot be told from a slow
  engine at the ports. That a reset clears C
  cannot be told from the configuration clearing it, since every session
  after a reset starts with a configuration.
- In ``order_boundary`` the instruction beat right behind correction 1 is
  accepted while beat 63 still waits, so the full FIFO shows only as waits
  of 3 and 6 cycles on the correction's last beats.
- Release 2.4's spare logic runs only in the gate-level runs of its final
  netlist; the RTL runs simulate the patched RTL, whose registers the
  equivalence checks match to the spare registers.
- The stall cases with ``m_axis_tready`` held low and the random streams are
  checked on records and outcome, not on the exact cycle.
- The clock gate check runs on the RTL only. The netlists hold no
  ``gce_clock_gate``, and the flattened netlists that sign-off simulates
  hold no ICG cell either.
- Release 2.2's bench cannot tell a gated SRAM clock from an ungated one at
  the ports; that each gate follows its enable rests on the clock gate
  check on the RTL, the equivalence proofs and the duty that sign-off's
  power check reads from the gated clock nets.
- The scan shift simulation has no delays, so shift timing rests on static
  timing in mode ``shift``. Capture is not simulated.
- The check of the configuration packet against the hash latency works at the
  ports. It bounds the margin from the transfer of beat 0 to that of beat 70,
  and cannot see when the expander applies the configuration or makes its
  first request.
- The design's assertions run in sign-off only in Verilator, from a start of
  zeros. The four-state runs of the bench, in which every run passes with no
  assertion fired, are made by hand.
- The stall cases of release 2.5 share one prefix, correction 4 behind
  labels 0 to 114; the held beat's timing is checked on the record and its
  code, not on the cycle.
- The shift rounds judge the design's assertions on the RTL only. On the
  netlists, which carry no assertion, the same runs show only that the
  engine works after each reset.
- The label interval is steady only if the program runs well past the
  measurement window. The workload consumes 1,152 labels for a window of
  labels 128 to 640.
