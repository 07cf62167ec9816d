====================================
r17: clean sign-off of release 2.0
====================================

Release 2.0 is commit 17e573d. A fresh clone of it, with an empty
``build/`` folder and no folder beside it, ran ``make signoff`` at the
default 8 threads. The make built release 1.0 (reduced stack, synthesis, the
flow to GDS with its timing ECO, views and placed DEFs) and, beside it, the
grade (release 1.1's sources, synthesis at 833.3 ps, the flow to GDS with
its timing ECO, ingress hold step and ingress tuning, views and placed
DEFs), then release 1.1's correction order ECO on release 1.0's final
database, in 14 minutes. The three final DEFs are the same, byte for byte,
as those of the working build (release 1.0's and 1.1's of their releases,
the grade's of run r16), and the GDS files differ only in their date stamps.

Two earlier attempts did not finish, for reasons of the machine, not of the
design:

- The clean ``make signoff`` of commit 11d1058 ran the three sign-offs at
  once, and the machine's 47 GB ran out. Two sign-off processes were
  killed, while release 1.0's gave SIGNOFF PASS and every own check passed
  on the three layouts. Commit 17e573d runs the sign-offs two at a time.
- In the first ``make signoff`` of 17e573d the disk filled. Release 1.0's
  planted faults could not build their testbench ("No space left on
  device"), and one gate-level run of the grade (``test=window``, seed 3)
  reached sign-off's 20-minute limit while still advancing, under the load
  of two sign-offs. The run was stopped and old build folders were removed.

Release run
===========

``signoff run signoff/gce_engine_1200.toml --release`` on that build, alone on
the machine, took 30 minutes and gave::

  SIGNOFF PASS gce_engine_1200: 30 passed; not applicable: lock, antenna, rebuilt, levels
  PASS  faults       22 of 22 items passed
  PASS  record       24 of 24 items passed

Lock was not applicable in the standalone clone, and it passed in the
working copy (run r16). The figures equal the grade's row in
``runs/signoff.csv``, so the row was not written again. At the release the
mutants check counts the design's own testbench alone, and mutants 9 and 14
survive, within the bars. The excerpt is in ``r17_release_excerpt.txt``.

make signoff
============

With the disk cleared, ``make signoff`` ran again in the same clone, its
three layouts up to date from the first run: it exited 0 in 86 minutes, with
SIGNOFF PASS for release 1.0 (29 passed), release 1.1 (30 passed) and the
grade (30 passed), lock not applicable in the standalone clone, and every
own check passed on the three layouts.

