..
   ------------------------------------------------------------------
   release-2.rst  release bars on release 1.1
   ------------------------------------------------------------------

===============================================
Run release-2: the release bars on release 1.1
===============================================

1 Run
=====

``signoff run --release`` ran on the four configurations of release 1.1,
``quincy_hiz``, ``quincy_hiz_revb``, ``hiz_slice`` and ``hiz_slice_revb``,
each into its own folder (``--out build/release/NAME``), in the clean clone
of commit b060a2c in which run ms-2 had just built both revisions and
signed them off (record ms-2), with that run's build and its records of
the tops' figures. Nothing else heavy ran on the machine.

The tops ran one after the other at 10 jobs. The slices ran side by side
at 7 jobs each once the second top had ended, to end sooner. The slices'
configurations, sources and constraints are release 1.0's (no change
since commit 72a036b), and their layouts those of run ms-2 (``final.def``
sha256 44f050b8… and 4fb011e8…).

2 Verdicts
==========

The verdict lines are listed below.

.. code-block:: text

   SIGNOFF PASS quincy_hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS quincy_hiz_revb: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hiz_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

================  ========  =========  ==========  =============
Configuration     From      Time       Largest     Verdict
================  ========  =========  ==========  =============
quincy_hiz        17:02     64 min     34.0 GB     SIGNOFF PASS
quincy_hiz_revb   18:06     68 min     40.2 GB     SIGNOFF PASS
hiz_slice         19:14     27 min     47.9 GB     SIGNOFF PASS
hiz_slice_revb    19:14     26 min     (together)  SIGNOFF PASS
hiz_slice, alone  19:43     19 min     30.6 GB     SIGNOFF PASS
================  ========  =========  ==========  =============

The largest figure is the machine's memory in use, sampled every 30 s
while the run went on, so the two slices' figure is their sum.

3 What the bars read
====================

No check failed at the release bars, so no item of the project's needed a
fix and there is no release 1.1.1. With the tops' rows that run ms-2 had
written, each run's record check compared its figures with
``runs/signoff.csv`` and passed (18 of 18 items at each top): setup at SS
+4.5 ps and hold at FF +5.9 ps at both tops, static drop 1.92% (1.92% for
the second revision's top), 629.44 and 629.56 mW, mutants 29/30 and
20/20, DRC clean in the 801 of 4,005 windows drawn. The second revision's
top held the first revision's top under ``[frozen]``, 26 of 26 items.
The slices read the figures of runs ms-1 and ms-2 and their record
checks passed (19 of 19 items each): setup at SS +25.3 and +25.4 ps, hold
at FF +2.6 and +2.5 ps, drop 0.54%, 68.39 and 68.41 mW, mutants 28/30 with
17/20 and 18/20 in control logic, DRC clean in 66 of 330 windows. The
second revision's slice held the first's under ``[frozen]`` (7 of 7) and
met its goals (5 of 5).

Side by side, the two slice runs took the machine to 47.9 GB in use at
19:20, all of its memory, and the kernel's memory limit killed one process
of 17.5 GB at about 19:20:05. By the files' times it was the first
slice's reading of the RTL for its mutant check: that step's command was
written at 19:14:43 and its log, which ends normally after a script of 2 s
and 6.9 GB, at 19:20:20, where the second revision's took 3 s. The run
then passed every check, its mutant check with the same draw and result as
run ms-2. Because a process of it was killed, ``hiz_slice``'s release run
was repeated alone at 12 jobs, into its own folder, from 19:43. It read
SIGNOFF PASS again (29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults) in 19 min, with a peak of 30.6 GB and no process killed,
and its record check passed (19 of 19).

.. code-block:: text

   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdicts and the figures compared above equal those of run ms-2; the
tops' record checks, not applicable in that run, now applied and passed.
With no pending row under a check's key, nothing was open. The top's setup slack of +4.5 ps passes the bar of the
specification, 0 ps with the uncertainty and derates counted; why it is
that small stands in record top-vt-1 and pending row ``vt_margin``.
