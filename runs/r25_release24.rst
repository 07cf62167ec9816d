=========================================================
r25: release 2.4, clean build and release run
=========================================================

Release 2.4 is commit 1057ec9. It was cloned into a folder of its own with
an empty ``build/`` and ``make signoff`` ran there alone, at make's default
of 8 threads, with a sampler of memory and disk every 30 s
(``runs/r25_make_signoff_excerpt.txt``):

- The six layouts rebuilt in 19 minutes, and release 2.3's and release
  2.4's final DEFs and release 2.4's synthesized netlist are byte for byte
  the working build's.
- SIGNOFF PASS for releases 1.0 (29 passed), 1.1, 2.2, 2.3 and 2.4 (30
  passed each), SIGNOFF OPEN for release 2.1 (29 passed) on its listed
  power row, and every own check passed on the six layouts; make exited 0
  after 111 minutes.
- In the second pass the final GDS and the views of every release,
  releases 1.0 and 2.1 included, were found made.
- Memory in use peaked at 40.4 GB of 47, as the layouts ended and the first
  two sign-offs began, and the clone took at most 35.5 GB of disk.

The first attempt at 3668e2f stopped at once, because release 2.4's
sources named the grade's design file, which has no rule of its own; CI had
passed because an earlier step writes that file. Commit 1057ec9 fixed the
dependency and made release 2.4's layout follow release 2.3's.

Release run
===========

``signoff run signoff/gce_engine_1200_eco3.toml --release`` on that build at
1057ec9 gave SIGNOFF FAIL, 29 passed, in 22 minutes: 24 of 25 planted faults
caught, and ``view_lib_arc_deleted`` failed its clean run, because its
command read release 2.3's routed database (``RESULTS=...spare``), which a
fault's copy of the project does not hold. The fault is planted only at a
release, so the working build's sign-off never ran it. Commit af52932
changes that command alone. Checked out at af52932, the same build's
release run gave SIGNOFF PASS, 30 passed, all 25 planted faults caught, gate-level runs 24 of 24 and record 24 of 24, in 22 minutes (``runs/r25_release_excerpt.txt``).
