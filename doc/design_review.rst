=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Every fault in
the table held for the plan as first written, and the plan was changed as the
fix column says. The last column names the testbench run or the flow stage
that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 34 8 32 14 12

   * - Failing case
     - Severity
     - Fix
     - Fault
     - Covered by
   * - A garbler INPUT that takes its label from a COT row leaks the offset.
       With bit 1 on OT index 7 and evaluator choice 0, the evaluator holds
       q7, receives q7 xor D and XORs out D.
     - High
     - A garbler INPUT takes no COT label. Its zero label is H(D, Tgi(k)) in
       a tweak domain of its own, and its record carries
       W0 xor (bit ? D : 0).
     - ``garbler_cot_label``
     - garbler
   * - Claiming hash slots only once they are free spaces back-to-back ANDs
       24 to 25 cycles apart with R = 2. The next AND reads only when the last
       hash of the previous one leaves, and its hashes enter two cycles later.
     - High
     - Slot calendar. Slots are booked at issue and the operands are read so
       that the first hash reaches the entry mux as the slot's previous hash
       leaves. The expander takes only unbooked slots.
     - ``hash_slot_when_free``
     - workload
   * - XOR r5 = r1 ^ r2 issues in cycle 0 and XOR r6 = r5 ^ r3 in cycle 1.
       The second finds r5 pending and bank 2 being written, and stalls.
     - High
     - XOR results never set the scoreboard. An operand taken from the bypass
       needs no bank read and no conflict check.
     - ``xor_no_bypass``
     - xor_chain
   * - XOR 0x102 = 0x005 ^ 0x007 needs two reads of bank 0 through one port,
       so the same conflict recurs every cycle and issue hangs. XOR w, w hangs
       the same way.
     - High
     - Two operands in one bank are read in two cycles through a holding
       register, and the same wire twice is read once. The write slot moves
       to match.
     - ``same_bank_one_read``
     - same_bank
   * - With labels 0 to 255 present, INPUT 0, INPUT 256, INPUT 1 deadlocks.
       Label 256 needs word 0, which still holds label 1, and label 1 is
       consumed only after INPUT 256.
     - High
     - The window is counted in words, and an INPUT outside it fails with
       ``ERR_OT_WINDOW``.
     - ``window_in_labels``
     - window
   * - AND 0x105 is pending and never read, XOR 0x105 writes in cycle 2, and
       the AND's label lands over it in cycle 26.
     - Medium
     - An instruction whose result wire has a pending write waits (write
       after write).
     -
     - wire_reuse
   * - ``rst_n`` falls in cycle c with tvalid and tready high. The registered
       tready stays high through c + 1, so a beat is taken on the edge at
       which the logic behind the port enters reset.
     - Medium
     - ``port_reset`` closes both ports on a clock edge one cycle before
       ``core_reset`` reaches the logic, and the minimum reset length counts
       the assertion latency. The plan first cleared the ports
       asynchronously, which the row on asynchronous clearing replaces.
     -
     - reset, reset_random
   * - An offset with bit 0 clear gives both labels of a wire the same
       permute bit, so for a = 1 the evaluator decrypts the wrong row.
     - Low
     - A configuration with D[0] = 0 fails with ``ERR_OFFSET_BIT0``.
     -
     - illegal
   * - The tile buffers (8 mW in 1,444 um2) lay west of the first VSS feed
       at x = 40 um, and their current crossed M6 and one M7 strap about
       0.5 um wide. The estimated drop of about 30 mV exceeds 3%.
     - Medium
     - VDD feeds at (10 + 40i, 10 + 40j) um and VSS feeds at
       (30 + 40i, 30 + 40j) um, M7 straps of both nets through every feed,
       denser M6 over the macros, and the tile buffers under feed columns of
       both nets.
     -
     - first placement, sign-off ir
   * - A 50 ps macro hold (55 ps derated) against about 31 ps of clock to
       output at FF, at 1,636 macro inputs, costs 5,000 to 8,000 hold
       buffers and about 80 ps on every path into a macro, and can change the
       choice of ``ROUND_UNITS``. The bank control pins in R0 lie 80 um from
       the sequencer band.
     - Medium
     - Macro clocks are planned to arrive ahead of their drivers. The banks
       are placed R180 and MX so that their control pins face the band.
       ``ROUND_UNITS`` is chosen on the placed count with tree and hold
       buffers.
     -
     - first clock tree, first placement
   * - The port budgets left out the 30 ps uncertainty and the port buffer
       (egress 937.5 - 420 = 517.5 ps), and ``m_axis_tready`` must hold
       about 260 output flops, more than one register can drive.
     - Low
     - Budgets restated (about 220 ps of wire at the ingress, 487.5 ps at
       the egress), and ``m_axis_tready`` drives a buffer tree.
     -
     - placed timing per port group
   * - The tweak counters restart at 0 after a reset or a new configuration
       under the same offset and seeds. Two garbler input records with the
       same count and different bits then XOR to the offset, and repeated
       tile numbers repeat the column pads. Two engines given one
       configuration do the same.
     - High
     - Every tweak carries the 62-bit session number, and the host never
       repeats a session number under the same offset or seeds, across
       resets and engines.
     - ``tweak_without_session``
     - reconfig, garbler
   * - ``s_axis_tready`` and ``m_axis_tvalid``, cleared asynchronously as
       ``rst_n`` falls, change between clock edges. The neighbours sample
       them without synchronizers and can go metastable.
     - Medium
     - The assertion of ``rst_n`` is synchronized as well as its release,
       and ``port_reset`` clears both outputs on a clock edge one cycle
       before ``core_reset``.
     -
     - reset, reset_random
   * - A second evaluator INPUT for a label inside the window that has
       already been consumed waits for ever.
     - Medium
     - The INPUT fails with ``ERR_OT_CONSUMED``.
     -
     - window, illegal
   * - Nothing defines the behaviour after OT index 65,535, where the 16-bit
       index field can no longer name the next label.
     - High
     - The index wraps at 65,536, and the window and tag compares are made
       modulo 65,536. The tile count has 57 bits in the expansion tweak and
       does not wrap within a session.
     - ``ot_index_no_wrap``, ``tile_count_wraps``
     - window, expand

Change 1: correction order error
================================

The findings below hold for the change plan of release 1.1 as first written,
before the RTL patch and the ECO script. Each fix went into the change as the
fix column says.

.. list-table::
   :header-rows: 1
   :widths: 34 8 32 14 12

   * - Failing case
     - Severity
     - Fix
     - Fault
     - Covered by
   * - The tile compare breaks past tile 511. In the window's wrap run, with
       corrections two tiles ahead, a 9-bit C reads 0 after correction 511,
       and INPUT 65,152 (tile 509) tests 509 >= 0 and fails. With a wider C,
       INPUT 128 of tile 513 before correction 513 tests 1 >= 513 and stalls
       as before.
     - High
     - The rule is decided as ((j[15:7] - C) mod 512) < 256 with a 9-bit C
       that wraps, which is exact inside the window and needs no L.
     - ``plain_tile_compare``
     - window (``window_wrap``, ``order_wrap_after``), illegal
       (``order_wrap_before``)
   * - The window result is not where the check was placed. With C = 1,
       L = 10 and INPUT 300, d = 290, so ``ERR_OT_WINDOW`` is due, but an
       ingress error marker is weighed ahead of the window status and reports
       code 9.
     - High
     - The flag travels with the instruction in bit 16 of the word and is
       weighed in the sequencer after the window status. The issue path's
       slack is budgeted in the plan and recorded before and after the ECO.
     - ``order_check_dropped``
     - window (``order_outside_window``), run r12
   * - Counting C and comparing at different points fails a legal stream.
       With the correction FIFO full, beat 63 of correction 1 sits in the
       skid register when the next instruction beat, with INPUT 128, is
       accepted, and a C counted behind the compare still reads 1.
     - Medium
     - C is counted and compared at the head of the ingress, where both
       beats are accepted.
     -
     - illegal (``order_boundary``)
   * - New flops unbalance the scan chains or flip a chain's output. About 29
       new flops stitched near the ingress make chains of 833 to 848, and one
       flop more turns a chain's end inverter into a polarity change.
     - Medium
     - The 26 new flops go in as eleven pairs and four singles, one segment
       to each of chains 1 to 15, so every chain holds 834 or 835 flops. Each
       single brings its own inverter.
     -
     - Scan shift simulation of the ECO netlist in ``make signoff``
   * - CI and the ECO's goals would not check the change. The bench is at
       the design check's twelve runs, CI without the patch finds no files,
       coverage and mutants of the new logic would wait for ``make signoff``,
       and goals set from the result cannot fail.
     - Medium
     - The cases join existing runs. CI applies the patch and runs the lock,
       design, bench, coverage and mutant checks of the ECO configuration.
       Its goals come from the change plan's budgets, not from a result, and
       were written before the ECO's first sign-off run.
     -
     - CI step ``eco1-signoff-source``, goals of the ECO configuration

Release 2.0: the 1,200 MHz grade
================================

The findings below hold for the grade's plan and limits as first written,
before its first layout. They come from reading and arithmetic against the
plan, the integration notes, the constraints and the run records of
release 1.1. Each fix went into the plan or the limits as the fix column
says. The runs that cover them are those of the grade (*Neversink-GCE
engine specification*, Release 2.0: the 1,200 MHz grade).

.. list-table::
   :header-rows: 1
   :widths: 34 8 32 14 12

   * - Failing case
     - Severity
     - Fix
     - Fault
     - Covered by
   * - Port delays given as shares of the period make the ports easier than
       the specification allows. 65% of 833.3 ps is 541.6 ps, against the
       610 ps that the ring stop takes. With 610 ps outside, the ingress has
       193.3 ps inside, and release 1.1 used 273.9 ps. The shares would hide
       68 ps at the ingress and 45 ps at the egress.
     - High
     - The limits and constraints keep 610 ps and 420 ps outside as
       absolute delays, 73% and 50% of the period. The budgets are 193.3 ps
       for the ingress and ``s_axis_tready`` and 383.3 ps for the egress and
       ``m_axis_tready``.
     -
     - Run r14 (port slack at placement), run r16 (sign-off constraints and
       port slack)
   * - The XOR forward budget credits the SRAM clock advance once on a path
       from one SRAM to another. The read bank launches at -40 + 240 =
       200 ps, and the result bank, also 40 ps early, needs its data by
       833.3 - 40 - 55 - 30 = 708.3 ps. That leaves 508.3 ps, not 548.3 ps,
       and release 1.0's budget was 612.5 ps, not 652.5 ps.
     - High
     - The budget is 508.3 ps less the spread of the banks' advances, and
       retuning the advance is no lever for this path. Release 1.0's budget
       table is corrected.
     -
     - Runs r14 and r16 (XOR forward slack at placement and at sign-off),
       the corrected table in *Neversink-GCE engine specification*
       (Internal paths)
   * - ``m_axis_tready`` used about 426 ps in release 1.1, not the 300 ps
       that the plan assumed. The integration notes give +78.2 ps against
       487.5 ps without the port driver, and the BUFx4 driver costs about
       17 ps, so the path is about 43 ps short of 383.3 ps.
     - Medium
     - The tree takes SLVT cells and follows the output register. If it is
       still short, the egress output becomes a two-entry buffer, so that
       ``m_axis_tready`` drives only the pointer and valid flops, as an RTL
       change with its reason.
     -
     - Run r16 (``m_axis_tready`` slack at sign-off)
   * - The drop-in promise leaves the chip less than its share of the drop.
       Each rail already adds up to 3.00% with the chip's share at
       100.4 mA. At 77 to 80 mW the chip's unchanged grid drops 9 to 14%
       more, while the block drops more as well.
     - Medium
     - The drop-in promise covers the outline, the pins and the feed points
       only. The integration notes give the grade's current on each rail
       and the chip's share at that current, and ask for the chip's grid to
       be checked again. M6 has room if the block's grid must be
       strengthened.
     -
     - Run r16 (sign-off ir), the table in *Integration notes* (Release
       2.0: the 1,200 MHz grade) at the grade's current
   * - The locked goals accepted one round unit, with which the throughput
       goals always fail. R = 1 gives 1000 / (40 x 0.8333) = 30.0 AND gates
       a microsecond, against 59.9.
     - Low
     - ``round_units_built`` is held at 2.
     -
     - Run r16 (goals check)

The covering runs gave these results. The constraints keep 610 ps and
420 ps outside, and sign-off's sdc check passed on them (run r16). The
ingress inputs had +4.7 ps at placement before the first change and +1.0 ps
on the final layout, and the XOR forward path +51.0 ps and +46.6 ps (runs
r14 and r16). ``m_axis_tready`` kept +23.2 ps without SLVT work or an RTL
change. The grade draws 108.0 mA a rail and drops 2.51% on VDD and 2.08% on
VSS, and the integration notes give the chip 0.49% and 0.92% at that
current. The goals check passed with two round units (run r16).

The following were worked through and found sound:

- the register to register budget of 803.3 ps
- the issue path, which keeps about +42 ps against 708.3 ps
- the egress outputs, which keep about +39 ps against 383.3 ps
- ``s_axis_tready``, about 21 ps short, which is already among the plan's
  short paths
- the SLVT cap of about 14,900 cells
- the window of 5% of the period (41.7 ps) for the skew at the port
  registers
- scan shift, whose budget does not change
- the throughput goals, which give 60.0 AND gates and 240.0 labels a
  microsecond with two round units

The times of CI and of ``make signoff`` for the grade were not worked out,
because the run records keep no time for each step.

Release 2.1: the grade with the chip's margins
==============================================

The findings below hold for the plan of release 2.1 and the grade's limits
with the two goals added, as first written. They come from reading and
arithmetic against the plan, the constraints, the flow settings and the run
records of release 2.0. Each fix went into the plan as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - An aim on the SS insertion delay alone does not give 8 ps of hold at
       FF. Ingress hold at FF gains 0.1 ps for each ps that the FF mean
       falls; release 1.0 to 2.0 took 28.6 ps off at SS and 11.7 ps at FF,
       so 90 ps off at SS gives an FF mean of 175.6 ps and hold of
       3.6 + 3.7 = +7.3 ps before data delay.
     - High
     - Aims of at most 260 ps at SS and 165 ps at FF, both in the clock
       report; hold still missing is budgeted as data delay.
     - Run r18: the clock report at SS and FF before and after, and
       sign-off's ``hold_slack_ns`` goal
   * - H2
     - A hold margin in the flow's own reading cannot cover its spread
       against sign-off. Run r14 saw the flow read ingress hold 3.3 ps
       better to 2.7 ps worse than sign-off, and run r15 never compared
       hold.
     - High
     - The stage that times the ingress paths on OpenROAD's extraction and
       OpenSTA stays, reads both modes at SS, TT and FF, and aims at 9 ps
       of hold with setup at or above +1.7 ps; the tree keeps 10 ps of hold
       and the timing ECO 8 ps, as release 1.0's flow does.
     - Run r18: the stage's readings beside the sign-off figures
   * - H3
     - Port registers allowed up to 10 ps late can leave setup short after
       hold repair: a register 9.5 ps late at FF by wire takes hold from
       +8.8 to -1.2 ps, and the 11.2 ps of delay that buys back 10 ps costs
       19.0 ps at SS.
     - Medium
     - The ingress and ``s_axis_tready`` registers at or ahead of the mean
       at FF (0 to -10 ps); the clock report gives each offset with its
       sign.
     - Run r18: the clock report's signed offsets at SS and FF

The covering runs gave these results (run r18). H1: the clock report at SS
and FF before and after, in the run record, gives a mean of 370.0 and
212.4 ps before and 309.2 and 196.8 ps after, so both aims (260 and 165 ps)
are missed and stand in ``tb/pending``; the hold that the FF mean did not
give came from the port registers' offset instead, and sign-off's
``hold_slack_ns`` goal is met at 9.3 ps. H2: the tuning stage's readings
stand beside the sign-off figures in the run record; the stage read the
ingress setup at SS 1.9 ps and its hold at SS 2.0 ps under sign-off, and
the worst hold at FF level with it (+9.27 ps). The router's own reading
was up to 13.5 ps away on the ingress hold, which the stage's reading of
all three corners is there to catch. H3: no port register comes out after
the mean at FF; they sit 9.8 to 14.6 ps ahead of it, so 258 of the 261
miss the aim's range by up to 4.6 ps on the early side, which costs setup
at SS only where the same registers are early there too, and they are 12.0
to 20.8 ps late there. That miss stands in ``tb/pending``.

Release 2.2: the grade's power
==============================

The findings below hold for the plan of release 2.2 as first written,
which recovered power in the cells, and for the plan that replaced it,
which gates the SRAM clocks. They come from reading and arithmetic against
the plan, the grade's limits, release 2.1's RTL, SRAM views, flow settings
and run records. Each fix went into the plan as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A longer tree costs ingress hold at SS as well as setup: hold at SS
       is d - 0.1 M - 1.05 o - 8 - hold time, so a tree at release 2.0's
       370 ps costs 6.1 ps of setup, and paying it by offset leaves about
       2.4 ps of hold at SS; with setup held, the SS mean is capped near
       343 ps.
     - High
     - Release 2.1's tree is kept; the cap stands for any later tree work.
     - Run r20: sign-off's ingress setup and hold at SS on the ECO's
       layout, against release 2.1's +3.7 and +15.2 ps
   * - P2
     - A 60 ps clock slew aim at SS needs more drive and so more clock
       power; release 2.1 reads 120.4 ps at an SRAM pin and 183.6 ps at a
       clock gate's at SS, while sign-off's 60 ps limit is read at TT.
     - High
     - No clock pin's slew at SS worse than release 2.1's; sign-off's limit
       as it stands.
     - Run r20: the clock report's largest slew at register, SRAM and gate
       pins at SS and FF, and sign-off's clocks check at TT
   * - P3
     - A power estimate at placement cannot see the threshold and hold cell
       levers: layouts B3 and B4 share tree and route and read 76.8 and
       76.18 mW.
     - Medium
     - The saving is judged with sign-off's own power check on a trial.
     - Run r20: the trial with the gates in place, read by sign-off's
       power check with its own output folder
   * - P4
     - The cells' levers cannot reach the aim: undoing both of release
       2.1's causes returns about 75.65 mW, and thresholds and leakage have
       a tenth of a mW left.
     - Medium
     - Each SRAM's clock gated by its access enable, since 95% of the
       SRAMs' 37.24 mW is clock-pin power.
     - Run r20: sign-off's power split before and after the ECO
   * - P5
     - An RTL patch would be signed off against release 1.1's sources, or
       miss its faults, if the grade's design file, faults and extra
       benches pointed at release 1.1's patched copy.
     - Medium
     - The grade's own patched copy, with the configuration's design file,
       faults and extra benches pointed at it.
     - Runs r20 and r21: sign-off and ``--release`` of
       ``gce_engine_1200_eco1`` (faults, mutants); release 1.1's sign-off
       in ``make signoff``
   * - P6
     - The gate's enable has less setup than ``ce_in``: it is timed at the
       gate's clock pin, ahead of the SRAM's by the gate's delay, against a
       larger setup time, and release 2.1's threshold recovery left paths at
       +10 ps.
     - High
     - Each enable budgeted at the gate's pin from the kit's tables; every
       ``ce_in`` read first; thresholds given back to a short enable's
       logic.
     - Run r20: setup at SS to each ``ce_in`` before and to each gate's
       enable after
   * - P7
     - The SRAMs' advance cannot be kept by sizing alone: the gate adds at
       least 10 ps at SS, and an SRAM at release 2.1's lowest advance of
       35.4 ps would fall to 16.6 to 25.1 ps.
     - Medium
     - Feed net, buffer and gate chosen together; replaced start cells
       listed in the frozen exceptions.
     - Run r20: the clock report's SRAM advance at SS and FF, sign-off's
       hold at the macro inputs in both modes, its frozen check
   * - P8
     - A spread among the label banks' clocks is paid by the XOR forward
       path: the 30 to 55 ps window lets a read bank sit 25 ps behind a
       result bank, where release 2.1's spread is at most 13.4 ps.
     - Medium
     - The label banks' SS arrivals kept within 3 ps of release 2.1's.
     - Run r20: the XOR forward group before and after, with each bank's
       arrival and advance
   * - P9
     - A label bank's enable is high while an instruction stalls at issue,
       since ``ls_enable`` carries none of the fire terms.
     - Low
     - Stall cycles counted in the duty; the enable not narrowed.
     - Run r20: the measured duty of each SRAM at the workload and in the
       backpressure run

The covering runs gave these results (run r20, and run r21 for the
release). P1: sign-off reads the ingress at +3.9 ps of setup and +16.0 ps
of hold at SS on layout E, against +3.7 and +15.2 ps; on layout D, before
the tuning stage ran again, the setup was +1.8 ps, the port tap having lost
coupling to the rerouted SRAM clock nets. P2: the largest clock pin slew at
SS is 82.0 ps at a register or SRAM pin and 180.4 ps at a clock gate's
(release 2.1: 120.4 and 183.6 ps), and sign-off's clocks check passed at
42.4 ps at TT. P3: the trial read 46.22 mW, and the gated clock nets carry
the enables' activity in sign-off's reading, so the saving is claimed. P4:
the split is clock 2.41 to 2.34, sequential 4.86 to 4.85, combinational
5.67 to 5.60 and SRAM Liberty power 37.24 to 7.43 mW, 76.18 to 46.21 mW in
all. P5: the configuration's design file, both extra benches and every
planted fault in the sources name the grade's patched copy
(``build/g1200_eco1/src``), and the layout faults its own layout; the full
sign-off caught 11 of 11 faults (the rest are planted only at a release), the two mutant checks passed, and release 1.1's sign-off is
unchanged. P6: every ``ce_in`` read 67.9 ps or more before, every enable
keeps 57.4 ps or more at its gate after, and no enable needed a threshold
back. P7: every SRAM is 31.9 to 46.6 ps ahead at SS and 7.9 to 57.0 ps at
FF, hold is 9.3 ps or more everywhere, the frozen check passed with no
exception, and six SRAM buffers took a faster threshold in place. P8: the
banks' SS arrivals moved +0.3, +0.2, -1.6 and -1.5 ps, and the XOR forward
group has +8.6 ps against +10.2 ps. P9: the label banks are enabled on
16.1 to 19.8% of the workload's cycles and 18.4 to 20.6% of the
backpressure run's.

Release 2.3: spare cells in the grade
=====================================

The findings below hold for the spare cell plan of release 2.3. They come
from reading and arithmetic against the plan, the grade's limits, release
2.2's integration notes, scan-shift simulation, ECO script, run records,
kit LEFs and placement picture. Each fix went into the plan as the fix
column says; where a run showed the fix could not hold as written, the
last column says what release 2.3 does instead.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the SRAM pin channels kept out, a cell at the top of the bank 0
       to 1 channel lies about 85 um from the nearest module, and the
       reorder channel's bottom cells 40 to 48 um.
     - High
     - No channel keep-out; the channels get modules along their length in
       free sites.
     - The spare report's largest distance on the final DEF, channels
       included (run r22)
   * - S2
     - Odd spare counts on a chain break the scan-shift simulation's one
       flop of difference and invert a ``scan_out``.
     - High
     - Each module's two registers as a pair in one chain, three modules a
       chain, assigned by count first and distance second.
     - The scan-shift simulation through all 16 chains on the final
       netlist, with lengths and polarity (run r22)
   * - S3
     - The cell list named a cell the kit lacks, its counts were wrong, and
       eight cells were ``xp`` cells that the flow bars.
     - High
     - x1 gates, 17 cells and 2 ties, 48 modules, 912 cells, LVT.
     - The spare report's count of cells and masters by module and unit
       (run r22)
   * - S4
     - A spare register's clock stub on the ingress port tap would move the
       port registers past their 1 ps aim.
     - Medium
     - The port tap and the SRAM clock buffers' nets kept out, one module a
       leaf, a stub of at most 15 um.
     - The clock report's port register offsets and sign-off's ingress
       setup and hold, before and after (run r22)
   * - S5
     - A spare pair in a link between two port-tap registers loses their
       lead and shares only the clock mux: about -20 ps of hold at FF.
     - Medium
     - Links only between flops sharing the module's clock net or driver,
       never on the port tap; hold on the new scan nets repaired to 8 ps.
     - Sign-off's hold in mode shift at FF, and the worst new scan link
       (run r22)

The covering runs gave these results (run r22). S1: the spare report
measures 24.6 um from the farthest logic cell to a module, at the top of the
bank2 to bank3 channel, with every channel holding modules along its
length. S2: the scan-shift simulation passes through all 16 chains, 841
flops in chains 0 to 10 and 840 in the rest, each giving back its
``scan_in`` not inverted. S3: the ECO placed 48 modules of the 19 masters,
and the spare report counts 912 cells, every module complete. S4: with the
trial's stubs the port registers moved 0.1 ps, and on release 2.3's layout
0.2 ps earlier at SS and FF; the ingress keeps +4.6 ps of setup and
+11.4 ps of hold at SS in sign-off. The 15 um stub holds for 31 modules
only: 2% of the logic lies farther than 40 um from every ungated net, so
the rest take the nearest one, up to 55.1 um away, and the trial showed that
a register on a clock gate's input net breaks the clock pin limit and one
behind a gate cannot be proved constant. S5: sign-off's hold in mode shift
at FF is +9.3 ps on an existing link, and the least hold on a new scan input
is 10.9 ps at FF (``spare_ingress_03_sdfh1/SI``). Because the chains were
stitched by place and a module's own leaf reaches only its own chain, only
7 links share the module's clock; the other 41 rely on the repair, and
none is on the port tap.

Release 2.4: the correction stall as an error
=============================================

The findings below hold for the plan of release 2.4 (*Neversink-GCE engine
specification*, Release 2.4). They come from reading the plan against the
released interface and specification, the ingress, reorder, expander and
sequencer RTL, the spare plan and its run record, and the frozen and
equivalence checks' help. Each fix went into the plan before the change was
written, and the last column names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The sequencer's error select fires only with an instruction at issue,
       and its record carries that instruction's word, so a stall error put
       there would give [63:32] = the last INPUT's word.
     - High
     - The error enters through the ingress's marker path: a marker with a
       zero word in the empty first slot of the instruction FIFO, behind
       every instruction ahead.
     - The testbench's stall cases check the record's word, [63:32] zero,
       every record ahead and none after (run r24)
   * - D2
     - Code 10 does not fit the instruction FIFO's code registers, which
       hold codes 1 to 5 behind clock gates, and no spare register can add
       a bit behind a gate.
     - Medium
     - New state only in registers on ungated clocks; the marker enters
       with the head's code, zero, and bits 3 and 1 are set at the output
       registers; every existing pin that the change reaches is listed
       with its slack before and after.
     - Sign-off's equiv and rtl on the ECO's netlist against the
       resynthesised patch, and the specification's slack table (run r24)
   * - D3
     - A filter one cycle short survives a bound check, because a legal
       stream meets the stall's terms for at most a cycle or two.
     - Medium
     - The specification gives the record's exact cycle from the last label
       take, and the testbench checks it for equality.
     - Planted faults ``stall_filter_short`` and
       ``stall_no_sequencer_term``, each caught by the testbench (run r24)
   * - D4
     - New wires beside the port tap can spend the port registers' offset
       aim, at about 3.5 ps a femtofarad.
     - Medium
     - New and rerouted nets keep out of the port tap's wires and the port
       column's gcells; terms that cross the die enter the ingress from the
       east; the trial reads the tap's coupling.
     - The clock report's port register offsets and sign-off's ingress
       setup and hold on the trial and the final layout (run r24)
   * - D5
     - A used gate's unused input left on the module's TIELO can fix its
       output, as a NAND3 used as a NAND2 outputs a constant 1.
     - Low
     - Unused inputs at their non-controlling level: AND inputs of an AOI22
       and an XOR2 used as an inverter on the module's TIEHI by a new wire,
       a NOR3's spare input and an XNOR2 used as an inverter on TIELO; the
       ECO refuses a NAND or an OAI22 OR group on TIELO.
     - Sign-off's equiv on the ECO's netlist and the testbench's stall
       cases on the final netlist in the gate-level runs (run r24)

The covering runs gave these results (run r24). D1: in every stall case of
the testbench the record carries code 10 and [63:32] zero, every record
ahead leaves first and none follows, on the RTL and in the 24 gate-level
runs of the final netlist. D2: sign-off's equiv and rtl pass on the ECO's
netlist against the resynthesised patch, with the change's four registers
and the three copies matched; the specification lists each existing pin
that the change reaches with its slack before and after, the least being
the error flag's input at +13.4 ps at SS. D3: the record's cycle is checked
for equality, and the planted faults ``stall_filter_short`` (record one
cycle early) and ``stall_no_sequencer_term`` (code 10 on the legal stream
of ``window``) are both caught. D4: the change's nets keep out of the port
column, come into the ingress from the east, and add 0.0024 fF to the port
tap at SS; the port registers' offsets equal release 2.3's to 0.1 ps and the
ingress inputs keep +7.0 ps of setup and +12.9 ps of hold at SS. D5: no used
NAND or OAI22 group has an input on TIELO, the ECO refuses one, and equiv
proves every used gate's function.
