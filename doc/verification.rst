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

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - workload
     - Expansion, 48 AND gates each followed by 40/R - 1 independent XOR
       gates, dependent AND pairs over eight bank combinations, dependent XOR
       chains of 8 and 24 over six bank combinations, 1,500 mixed
       instructions. Prints the five figure lines.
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
       garbler labels.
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

On commit c72b25d the twelve runs reach 99.8% of the RTL's lines and 99.7% of
its branches. The benches catch 93% of the drawn mutants and 95% of the
control mutants. Three mutants survive:

- The clock input of the reorder buffer's state clock gate inverted. The state
  registers then update on the falling edge, from inputs that are already
  stable, and no port sees a difference in a zero-delay simulation.
- The carry flag of the second chunk of the garbler-input counter stuck at 0.
  It matters only after 65,536 garbler inputs, which no short run reaches.
- A bit of the same counter's clear value stuck at 0, which the clear value
  already is.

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
       enable tied low. On the final netlist of run route6 all 16 chains of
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
   * - ``make check-place``
     - Constraints that match nothing, unconstrained endpoints, illegal
       macros and unconnected supplies after global placement.
     - A constraint file with a misspelt port and missing output delays, and
       a database with overlapping macros and a disconnected supply pin.

Known gaps
==========

- Bit 18 of an evaluator INPUT is ignored by the design, but the bench always
  sends it as 0, so that rule is not exercised.
- In a four-state run of ``reset_random``, the hash's protocol assertions fire
  during the random phase before the first reset, while ``test_mode`` is
  random and the internal reset is held off. The run still ends in
  ``BENCH PASS``. Verilator, which sign-off uses, starts from zeros and does
  not show it.
- The scan shift simulation has no delays, so shift timing rests on static
  timing in mode ``shift``. Capture is not simulated.
- The expander drops hash results that arrive after a new configuration. That
  rests on the configuration packet (71 beats) being longer than the hash
  latency (21 cycles), which no test varies.
- The label interval is steady only if the program runs well past the
  measurement window. The workload consumes 1,152 labels for a window of
  labels 128 to 640.
