=================================================================
r24: the correction stall as an error, metal only (release 2.4)
=================================================================

Release 2.3 carries 48 spare modules. Release 2.4 takes 45 of their outputs
into use on release 2.3's final database, in the metal layers alone, so that
a correction packet that no accepted instruction can let in ends in
``ERR_CORRECTION_STALL``. Everything here ran in the working build at 4 to 8
threads; sign-off is ``signoff run``'s own reading, each run with its own
``--out``, and "OpenSTA" is the project's own reading of the views'
extraction, which sign-off does not use.

Trial
=====

The trial (variant ``stall_trial``, ``signoff/gce_engine_1200_eco3_trial.toml``)
takes ``spare_ingress_05_nand2_0`` and ``spare_ingress_05_sdfh0`` into use:
the NAND2 inverts the output of ``u_ingress.cor_entry_valid[1]``, with its
other input on a new wire from the module's TIEHI, and drives the register's
D; the register's output keeps only its scan link. Sign-off's frozen,
structure, equiv, rtl, constrained and slack checks all passed
(``runs/r24_trial_excerpt.txt``):

- ``base_layers`` passes a rewired spare: the tie cell losing loads, the
  TIEHI gaining a net and the new wires change no base layer. The
  ``layers`` entry reads wiring: a copy of the trial's DEF with one M6 wire
  lengthened by 0.144 um failed on ``layer/M6``. The figure ``cells_added``
  reads 1 although no cell was added (the TIEHI had no connection in the
  start netlist); nothing fails on it.
- equiv and rtl prove 13,414 registers' next states, release 2.3's count:
  a used spare register that feeds no compared logic has no point of its
  own. A copy of the DEF with the NAND's second input left on TIELO, a
  constant output, also passed structure and equiv, so on the trial only the
  ECO's own check catches finding D5. How the proofs match a spare register
  to the RTL's shows on the final layout, where every spare register feeds
  logic: equiv and rtl prove the change's four registers and the three
  copies against the resynthesised patch.
- The incremental route changed exactly four nets (the tapped output, the
  two tie nets and the new net), on M2 to M5 and V1 to V4, and nothing on
  V5, M6, V6 or M7.
- The port tap's capacitance rose by 0.0004 fF at SS; every figure of the
  clock report, the port registers' offsets among them, equals release
  2.3's.

Attempts
========

The change's logic is the RTL patch's, mapped by hand onto spare cells and
found by query in the ECO script. Each attempt ran the ECO stage (15 to 30 s)
and the report and merge steps; the slack readings are OpenSTA's unless
sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Attempt
     - Change
     - Result
   * - 1
     - The plan's entry: the head beat made erroneous once the detector has
       fired
     - Not routed: the head error net has +5.5 ps of setup at SS (the held
       beat's clock gate enable), which no spare gate fits
   * - 2
     - The flag added to the existing registers' inputs; stock routing
     - Setup -216 ps at the first slot's clock gate and -63 ps at the live
       flag, through a reset net that is logically the core reset but timed
       through the sequencer's idle flag; 11 nets changed on M6 and M7
   * - 3
     - A clean reset net, the live flag through its scan input, the error
       posted by the faster gate pair
     - Sign-off FAIL on one endpoint: the tap on ``ins_entry_valid[0]``
       took the first slot's enable to -8.4 ps; frozen failed on V5 to M7
       (4 nets, 3 of them neighbours the router moved)
   * - 4
     - ``detailed_route -top_routing_layer M5``
     - 5,898 nets with wire above M5 rerouted, 3,798 shorts, no extraction
   * - 5
     - Global route on M2 to M5, then M2 to M4; copies of
       ``ins_entry_valid[0]`` and ``stage2_valid`` from their data inputs;
       taps moved off nets that run on M6 and M7
     - Only the scan enable net of the first slot's gate changes above M5;
       the tap on ``seq_idle`` cost 39 ps (+26.5 to -12.5 ps)
   * - 6
     - Every tapped net keeps its wiring and gains a branch
     - The detailed router did not converge (23 markers rising to over
       5,000), 537 nets changed, extraction refused the layout
   * - 7
     - Only the buffered copy of ``seq_idle`` keeps its wiring; a copy of
       ``lbl_ready_q`` from its data input in ``spare_sequencer_02``
     - Sign-off FAIL on one endpoint, the copy's data input at -8.8 ps: its
       clock leaf arrives 69 ps before the launching register's
   * - 8
     - The strong inverted copy of ``lbl_ready_q`` toward the expander
       keeps its wiring and gains a branch
     - The flag's output path went from +3.0 to -2.1 ps, and the branch
       split an M6 segment
   * - 9
     - The copy in ``spare_sequencer_06``, on a leaf of the flag's own
       clock buffer
     - Sign-off slack PASS: setup func SS +7.0 ps, hold func FF +9.3 ps

Attempt 1 is the plan's own entry, kept out before any layout: the head
error net sits on the held beat's gate enable path, and the patch was
rewritten so that the flag only adds to register inputs with slack. The
reset net of attempt 2 (``_59712_``) equals the core reset in every state
but is timed through redundant logic from the sequencer's idle flag; the
core reset's own buffered tree serves from attempt 3 on. Attempt 6 was
given up for attempt 7 without a sign-off run.

Release 2.4's sign-off
======================

``signoff run signoff/gce_engine_1200_eco3.toml --record`` on attempt 9's
layout gave SIGNOFF PASS, 30 passed, in 30 minutes at 10 threads, alone on
the machine, and wrote release 2.4's rows of ``runs/signoff.csv``
(``runs/r24_record_excerpt.txt``). Its main lines:

- frozen: ``base_layers``, ``pins``, ``pin_order``, ``outline``,
  ``layer/V6`` and ``layer/M7`` with 0 changes; figures cells_added 2 (the
  two TIEHIs that gained a net, as in the trial; no cell was added),
  cells_removed, cells_resized and cells_moved 0, nets_rerouted 79.
- equiv 6 of 6 and rtl 7 of 7 against the resynthesised patch; rtl notes,
  as for release 2.3, that 18 of 42,084 compare points rest on random
  cycles.
- slack: setup func SS / TT / FF +7.0 / +52.5 / +76.7 ps, hold func +12.9 /
  +15.0 / +9.3 ps, hold shift +15.3 / +15.0 / +9.3 ps, setup shift +3.60 /
  +3.72 / +3.78 ns.
- bench 16 of 16, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2 (all
  93.3%, control 100%, mutant 14 surviving as in every configuration),
  faults 14 of 14 (the 11 release-only faults are planted by a release run).
- power 46.477 mW (goal 46.57 mW), drop 1.44% on VDD and 1.16% on VSS,
  clock pin slew 58.3 ps at TT.

The own checks (``make g1200-eco3-checks``) passed on the same layout: the
spare report (45 outputs in use, each listed; 867 of 912 cells left), the
scan shift simulation through all 16 chains (841 and 840 flops, not
inverted), the four-state reset simulation (45 cycles, no control output
unknown), the feed points, the clock report with its three tree aims and the
port offset aim open as in release 2.3, SLVT 1.13%, the GDS layers, the
views' read-back and the grid's tracks. The spare report failed, as it
should, on a copy of the used list with one loaded output left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (run r22)
     - Release 2.4 (run r24)
   * - Setup func SS / TT / FF
     - +4.6 / +52.3 / +76.5 ps
     - +7.0 / +52.5 / +76.7 ps
   * - Hold func SS / TT / FF; shift
     - +11.4 / +15.0 / +9.3; +13.8 / +15.0 / +9.3 ps
     - +12.9 / +15.0 / +9.3; +15.3 / +15.0 / +9.3 ps
   * - Mean insertion delay, skew, SS / FF
     - 310.1 / 197.4, 68.9 / 55.2 ps
     - 310.1 / 197.4, 68.9 / 55.2 ps
   * - Port registers, SS / FF
     - +10.2 to +19.2 / -15.6 to -10.8 ps
     - +10.2 to +19.2 / -15.6 to -10.8 ps
   * - Power, drop VDD / VSS
     - 46.474 mW, 1.4407% / 1.16%
     - 46.477 mW, 1.4409% / 1.16%
   * - Layers whose masks change
     - every layer (new cells)
     - M2 to M6, V1 to V5

CI (``.ci/run``) passed in a clean clone of cfbe58e with only ``PATH`` set
and an empty ``HOME``, at the lowest priority and alone: 17 passed, 0
failed, in 792 s. Its release 2.4 steps applied the patch (under 1 s), ran
the new configuration's lock, design, bench, coverage and mutants checks
(177 s) and read the trial's configuration (under 1 s).

Not run here: the clean ``make signoff`` of the six releases and the
release run, which cut release 2.4.
