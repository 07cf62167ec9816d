=======================================================
r27: releases 1.2 and 2.5, clean build and release runs
=======================================================

Commit 73d8206 was cloned into a folder of its own with an empty
``build/`` and ``make signoff`` ran there, at make's default of 8
threads, with a sampler of memory and disk every 30 s
(``runs/r27_make_signoff_excerpt.txt``):

- The two layouts rebuilt side by side in 31 minutes, and both final DEFs
  and both synthesized netlists are byte for byte the working build's.
- SIGNOFF PASS for release 1.2 (29 passed) and release 2.5 (30 passed),
  the record check comparing every figure with the rows of run r26, and
  every own check passed on both layouts, release 2.5's clock report with
  its three open aims listed; make exited 0 after 73 minutes.
- Memory in use peaked at 40 GB of 47, with both sign-offs running and the
  CI script beside the layouts for its first 12 minutes, and the clone
  took at most 20 GB of disk.

The CI script ran in a clean clone of 2a6f211 with only ``PATH`` and an
empty ``HOME``, at the lowest priority beside this build: 10 passed, 0
failed, in 703 s.

Release runs
============

On that build at 73d8206 (``runs/r27_release_excerpt.txt``):

- ``signoff run signoff/gce_engine_rel12.toml --release``: SIGNOFF PASS, 29
  passed, all 24 planted faults caught, gate-level runs 24 of 24 and record
  24 of 24. Mutants at a release, by the design's own bench alone: 93.3%,
  survivors 9 (the reorder's state gate clock, which the extra bench
  catches outside a release) and 14 (the garbler counter's carry at 2^32).
- ``signoff run signoff/gce_engine_1200_rel25.toml --release``: SIGNOFF
  PASS, 30 passed, all 29 planted faults caught, gate-level runs 24 of 24
  and record 24 of 24, with the same two surviving mutants.

The two release runs ran side by side, after the clean build, in 50
minutes.

Commits 6097be6 and 2a6f211 and the release commit after them change
documents alone, so the build of 73d8206 is the release's.
