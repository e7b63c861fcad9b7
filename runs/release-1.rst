..
   ------------------------------------------------------------------
   release-1.rst  release bars on release 1.0
   ------------------------------------------------------------------

===============================================
Run release-1: the release bars on release 1.0
===============================================

1 Run
=====

``signoff run --release`` ran on the four configurations of release 1.0,
``hiz_slice``, ``hiz_slice_revb``, ``quincy_hiz`` and ``quincy_hiz_revb``,
one after the other, each into its own folder (``--out
build/signoff/NAME``). They ran on a clean clone of commit 72a036b, the
release's code with later records only, beside the shared lock, with a
build folder of its own under /var/cache that started empty. One ``make
hiz_slice-final quincy_hiz-final revb quincy_hiz_revb-final`` built both
revisions of both levels from the sources in 19 minutes. The routed DEFs
came out as in run ms-1: the slice's ``final.def`` has sha256 44f050b8…,
the second revision's slice 4fb011e8… and the top e520b5c2….

The slices ran at 12 jobs, the first revision's top at 10 and the second
revision's top at 8. Layout runs of the next release's top shared the
machine. The first start of the second revision's top, at 08:19, was
killed by the machine's memory limit 14 minutes in, when those runs and a
timing check of the new top took the machine to 44 GB, and it had judged
nothing by then. It was run again from 09:18 with nothing else heavy beside
it, and that run is the one listed.

2 Verdicts
==========

The verdict lines are listed below.

.. code-block:: text

   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hiz_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS quincy_hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS quincy_hiz_revb: 31 passed; not applicable: antenna, rebuilt, faults

No check failed at the release bars, so no item of the project's needed a
fix and there is no release 1.0.1. Each run read the same figures as run
ms-1, within its record check's 2%: setup at SS +25.3 ps (slice), +25.4 ps
(second revision's slice) and +35.8 ps (both tops), hold at FF +2.6, +2.5
and +7.8 ps, static drop 0.54%, 0.54% and 1.98% (1.98% for the second
revision's top), DRC clean in the windows drawn.
The release bars changed nothing that these runs show: the mutant draws,
coverage, the DRC windows (66 of 330 in the slice, 873 of 4,361 at the top)
and every item count were those of the whole runs without ``--release``.
With no pending row under a check's key, nothing was open.

================  =========  ==========  =============
Configuration     Time       Largest     Verdict
================  =========  ==========  =============
hiz_slice         19 min 52  19.1 GB     SIGNOFF PASS
hiz_slice_revb    19 min 1   19.5 GB     SIGNOFF PASS
quincy_hiz        63 min 58  16.0 GB     SIGNOFF PASS
quincy_hiz_revb   70 min 56  17.7 GB     SIGNOFF PASS
================  =========  ==========  =============

3 Pending row
=============

The pending row ``release`` said that the release bars had not been run on
release 1.0. With the four runs above passing, it now names release 1.1,
whose top has a new floorplan (record top-fp), until those runs are made on
it. The peak sizes above are of the largest single process of each run.
