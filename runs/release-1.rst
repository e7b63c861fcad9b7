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

The slices ran at 12 jobs and the tops at 10. Other work shared the
machine, but none of it held more than 8 GB.

2 Verdicts
==========

The verdict lines are listed below.

.. code-block:: text

   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hiz_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS quincy_hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   REVB_TOP_VERDICT

No check failed at the release bars, so no item of the project's needed a
fix and there is no release 1.0.1. Each run read the same figures as run
ms-1, within its record check's 2%: setup at SS +25.3 ps (slice), +25.4 ps
(second revision's slice) and +35.8 ps (top), hold at FF +2.6, +2.5 and
+7.8 ps, static drop 0.54%, 0.54% and 1.98%, DRC clean in the windows drawn.
The release bars changed nothing that these runs show: the mutant draws,
coverage, the DRC windows (66 of 330 in the slice, 873 of 4,361 at the top)
and every item count were those of the whole runs without ``--release``.
With no pending row under a check's key, nothing was open.

================  =========  ==========  =============
Configuration     Time       Peak RSS    Verdict
================  =========  ==========  =============
hiz_slice         19 min 52  19.1 GB     SIGNOFF PASS
hiz_slice_revb    19 min 1   19.5 GB     SIGNOFF PASS
quincy_hiz        63 min 58  16.0 GB     SIGNOFF PASS
quincy_hiz_revb   REVB_TIME  REVB_RSS    REVB_VERDICT
================  =========  ==========  =============

3 Pending row
=============

The pending row ``release`` said that the release bars had not been run on
release 1.0. It is replaced by one for release 1.1, whose top has a new
floorplan (record top-fp), until those runs are made on it.
