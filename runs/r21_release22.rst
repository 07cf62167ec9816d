====================================
r21: clean build of release 2.2
====================================

Release 2.2 is commit 608dc1a; its clean build is of fc8edeb, which differs
from it only in documents and in the command of one fault that is planted
only at a release (below). A fresh clone of fc8edeb, with an empty ``build/``
folder and no folder beside it, ran ``make signoff`` at the default 8
threads (``/var/cache`` scratch folder of the machine, not in the
repository), with a sampler of the machine's memory in use and the clone's
disk every 30 s. CI ran on another clone beside it for its first 35
minutes, at the lowest priority.

make signoff
============

The make built the four layouts two at a time in about 26 minutes: release
1.0 and, beside it, the grade (release 1.1's sources at 833.3 ps, release
2.0's placement, the designed clock tree, routing, the timing ECO and the
ingress tuning stage), then release 1.1's correction order ECO on release
1.0's final database, and release 2.2's clock gate ECO on the grade's final
database with its second ingress tuning stage. The grade's and release
2.2's final DEFs are the same, byte for byte, as those of the working build
(run r20, layout E).

It then signed off two layouts at a time, release 2.1 beside release 1.0
and then release 2.2 beside release 1.1, and ran the own checks on each,
and exited 0 after 127 minutes:

- Release 1.0: SIGNOFF PASS, 29 passed (lock and frozen not applicable in
  the standalone clone). Every own check passed.
- Release 1.1: SIGNOFF PASS, 30 passed (lock not applicable). Every own
  check passed.
- Release 2.1: SIGNOFF OPEN, 29 passed, open only on the goals: the power
  row of ``tb/pending`` (76.18 mW against 75.7 mW). Every gate-level run
  passed, 24 of 24, beside release 1.0's sign-off, where release 2.1's
  clean build had lost one to sign-off's 20-minute limit (run r19). Every
  own check passed, the clock report with its three aims open.
- Release 2.2: SIGNOFF PASS, 30 passed (lock, antenna, rebuilt and levels
  not applicable), with its 11 goals (the own power goal of 70.3 mW among
  them), 11 planted faults, 24 gate-level runs and the record check against
  layout D's row. Figures: power 46.21 mW, setup +3.9 ps, hold +9.3 ps,
  drop 1.44% on VDD and 1.16% on VSS, 47,281 placed cells. Every own check
  passed, the clock report with release 2.1's open rows.

The sign-offs ran with ``patience = 3`` in every configuration and two at a
time (``-j2``). Memory in use on the machine peaked at 40.3 GB of 47, at
04:33 while the first two sign-offs started beside CI, and the clone with
its build took 23.9 GB of disk at the end. The excerpt of release 2.2's
report is in ``r21_signoff_excerpt.txt``.

Release run
===========

``signoff run signoff/gce_engine_1200_eco1.toml --release`` cannot be given
``--record`` as well: the command refused the pair ("CI and releases compare
figures with the record; write it in a run of your own"), so the release
run and the record run are two runs on the same build.

The first release run, at fc8edeb, alone on the machine, took 33 minutes
and gave SIGNOFF FAIL, 29 passed, failed only on the faults: 20 of 21
planted faults were caught, and the check of ``view_lib_arc_deleted`` failed
without the fault, because its command timed the damaged slow model against
release 2.1's final database, which the fault's needs do not bring into the
fault's copy of the project. The damaged views are release 2.2's, so the
check belongs against release 2.2's routed database, which the needs
already named; commit 608dc1a points the command at it. The fault runs
only at a release, and nothing else in the build or in ``make signoff``
changed. The clone was then checked out at 608dc1a, build kept.

The release run at 608dc1a, beside the record run, took 55 minutes
and gave::

  PASS  gatesim      24 of 24 items passed, 2693 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       21 of 21 items passed, 596 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS gce_engine_1200_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

The record run on the same build (``--record``, its own ``--out``; it
started at fc8edeb just before the checkout, and the two commits differ in
no input that a run other than a release reads) gave
SIGNOFF PASS, 29 passed (record not applicable while recording), and wrote
the grade's rows of ``runs/signoff.csv``: power 46.214 mW, setup +3.9 ps,
hold +9.3 ps, the same figures as ``make signoff``'s sign-off. Its excerpt
is in ``r21_record_excerpt.txt``, the release run's in
``r21_release_excerpt.txt``.

CI
==

``.ci/run`` on a clean clone of fc8edeb, with only ``PATH`` set and an empty
``HOME``, at the lowest priority beside the clean build's layouts and first
sign-offs: 13 passed, 0 failed, in 1,197 s. Release 2.2's source sign-off
(lock, design, bench, coverage and mutants on the grade's patched copy) took
273 s of it.
