====================================
r19: clean build of release 2.1
====================================

Release 2.1 is commit 80bd8c4. A fresh clone of it, with an empty ``build/``
folder and no folder beside it, ran ``make signoff`` at the default 8
threads (``/var/cache`` scratch folder of the machine, not in the
repository). The make built release 1.0 and, beside it, the grade
(release 1.1's sources, synthesis at 833.3 ps, release 2.0's placement, the
designed clock tree, routing, the timing ECO with its power recovery and
ingress hold step, the ingress tuning stage, views and placed DEFs), then
release 1.1's correction order ECO on release 1.0's final database, in 29
minutes, beside a CI run. The three final DEFs are the same, byte for byte,
as those of the working build: release 1.0's and 1.1's as those of release
2.0's clean build (run r17), and the grade's as layout B4's (run r18).

An earlier clean build, of commit 2ad6053, set ``MIN_CLK_ROUTING_LAYER`` to
M6 for the grade. The platform reads that variable at the floorplan for the
routing model of global placement, so that build placed the grade
differently from release 2.0 (another ``3_place.def``), and with it every
later stage. It was stopped in its sign-offs. Commit 80bd8c4 sets the trunk
layers at the tree and at global routing only, and restores release 2.0's
placement.

make signoff
============

``make signoff`` then signed off two layouts at a time, the grade beside
release 1.0 and then release 1.1, and ran the own checks on each. It exited
with an error after 107 minutes, on the grade's sign-off:

- Release 1.0: SIGNOFF PASS, 29 passed (lock and frozen not applicable in
  the standalone clone). Every own check passed.
- Release 1.1: SIGNOFF PASS, 30 passed (lock not applicable). Every own
  check passed.
- The grade: SIGNOFF FAIL, 28 passed; failed: gatesim; open: goals (the
  power row of ``tb/pending``); lock not applicable in the clone. The
  failed item is one gate-level run (``test=window``, seed 1) that had not
  finished when sign-off's 20-minute limit ran out, beside release 1.0's
  sign-off: the same run passed alone on the same layout (run r18), and a
  time-out is no result. Its figures equal layout B4's: power 76.18 mW,
  setup +3.7 ps, hold +9.3 ps, drop 2.52%. Every own check passed, the
  clock report with its three aims open.

The excerpt of the grade's report is in ``r19_signoff_excerpt.txt``.

Memory in use on the machine peaked at 42 GB of 47 when the two sign-offs
started, and the clone with its build took about 20 GB of disk.

Release run
===========

``signoff run signoff/gce_engine_1200.toml --release`` on that build, alone
on the machine, took 31 minutes and gave::

  SIGNOFF FAIL gce_engine_1200 (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels
  PASS  gatesim      24 of 24 items passed
  FAIL  goals        9 of 10 items passed  (power_mw 76.178, at most 75.7; open in tb/pending)
  PASS  faults       22 of 22 items passed
  PASS  record       24 of 24 items passed

A release allows no open row, so the power goal fails it. Every gate-level
run passed alone, the one that had timed out in ``make signoff`` too. The
record check passed against release 2.0's row of ``runs/signoff.csv``
(every figure within 2%); no ``--record`` run was made for release 2.1. The
excerpt is in ``r19_release_excerpt.txt``.

CI
==

``.ci/run`` on a clean clone of 80bd8c4, with only ``PATH`` set and an empty
``HOME``, at the lowest priority beside the clean build's layouts: 11
passed, 0 failed, in 1,007 s.
