====================================
r23: clean build of release 2.3
====================================

A fresh clone of 9977553, with an empty ``build/`` folder and no folder
beside it, ran ``make signoff`` at the default 8 threads (``/var/cache``
scratch folder of the machine, not in the repository), with a sampler of
the machine's memory in use and the clone's disk every 30 s. CI ran on
another clone, of ddaeab0, beside it for its first 20 minutes, at the
lowest priority.

make signoff
============

The make built the five layouts two at a time in 37 minutes (10:10 to
10:47): release 1.0 and release 1.1's correction order ECO in one line, and
in the other the grade (release 2.1), release 2.2's clock gate ECO with its
tuning stage, and release 2.3's spare ECO with its own tuning stage and
views. The final DEFs of releases 2.1, 2.2 and 2.3 are the same, byte for
byte, as the working build's (run r22).

It then signed off two layouts at a time, release 1.0 beside release 2.1,
then release 1.1 beside release 2.2, then release 2.3 alone, ran the own
checks on each, and exited 2 after 166 minutes:

- Release 1.0: SIGNOFF PASS, 29 passed (lock and frozen not applicable in
  the standalone clone).
- Release 2.1: SIGNOFF OPEN, 29 passed, open only on its listed power row.
- Release 1.1: SIGNOFF PASS, 30 passed.
- Release 2.2: SIGNOFF PASS, 30 passed.
- Release 2.3: SIGNOFF FAIL, 29 passed, failed only the record check:
  "runs/signoff.csv has no row for gce_engine_1200_eco2". The clone was of
  9977553, and release 2.3's rows were committed after it, from the
  working build's ``--record`` run (run r22, commit 40df6ab).

Every own check passed on the five layouts: the spare report on release
2.3's, scan-shift and reset simulations, feed points, clock reports with
their pending aims, SLVT share, GDS layers, views and grid tracks.

In the second pass the placed DEFs, and the views of releases 1.1, 2.2 and
2.3, were found made and not written again. The views of releases 1.0 and
2.1 were written again, three corners each: their ``gds`` step runs the
stock flow's finish, which merged their GDS again (the merge takes about a
minute) and so left each GDS newer than its views' stamp. That repeat
stays; the fix is a GDS target of the project's own for those two
releases, as the ECO releases have. Memory in use on the
machine peaked at 44.5 GB of 47 at 10:55, while the first two sign-offs
started beside CI; the clone with its build took at most 29.4 GB of disk
(28.3 GB at the end).

Release run
===========

After ``make signoff`` the clone was checked out at a4e62d7, build kept.
a4e62d7 differs from 9977553 in documents, run records, ``runs/signoff.csv``
(release 2.3's rows from the working build's ``--record`` run), the rows of
``tb/pending``, the tool notes, and the ``picture`` target, which moved from
release 2.2's make include to release 2.3's; no input that a layout, a
view or a sign-off other than the record check reads changed. The two make
includes were given the clone's time again, so that no layout target read
them as newer than its results. Release 2.3 is commit a4e62d7.

``signoff run signoff/gce_engine_1200_eco2.toml --release`` and a
``--record`` run (each with its own ``--out``) then ran side by side on
that build:

- The release run, 47 minutes: SIGNOFF PASS, 30 passed (lock, antenna,
  rebuilt and levels not applicable), gate-level runs 24 of 24, 11 goals,
  22 of 22 planted faults caught (``spare_module_missing`` among them),
  record 24 of 24 against the working build's rows. Excerpt:
  ``r23_release_excerpt.txt``.
- The record run, 43 minutes: SIGNOFF PASS, 29 passed (record not
  applicable while recording). It wrote release 2.3's rows of
  ``runs/signoff.csv`` again, and they equal the working build's row for
  row: power 46.474 mW, setup +4.6 ps, hold +9.3 ps. Excerpt:
  ``r23_record_excerpt.txt``; ``make signoff``'s verdict lines are in
  ``r23_make_signoff_excerpt.txt``.

CI
==

``.ci/run`` on a clean clone of ddaeab0, with only ``PATH`` set and an
empty ``HOME``, at the lowest priority beside the clean build's layouts and
first sign-offs: 14 passed, 0 failed, in 1,162 s. Release 2.3's
configuration is read by ``signoff validate`` (1 s) and not signed off on
its sources, which are release 2.2's and whose source sign-off runs in the
same CI (298 s).
