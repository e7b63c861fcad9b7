..
   ------------------------------------------------------------------
   ci-clean-5.rst  landing test on the release's code, machine alone
   ------------------------------------------------------------------

=======================================================
Run ci-clean-5: landing test on the release's code
=======================================================

1 Run
=====

The landing script ran on a clean clone of commit 8fd9558, whose code,
benches and sign-off configurations are those of run ms-1. Its build
folder and HOME were empty (``env -i PATH="$PATH" HOME= TERM=dumb bash
.ci/run``), and it had the machine to itself. A first attempt, started
beside the last own checks of run ms-1, lost its top mutant check's
simulator build to the machine's memory limit and was stopped; that
attempt is not counted.

2 Result
========

Every part passed, and the script ended with exit code 0 after 24 min 26 s
(1,466 s), against 24 min 33 s in run ci-clean-4 on eight cores beside
other runs. The benches now hold the stress runs, the bit walk of
``test=bucket`` and ``test=covered+stale``. The lines below come from its
log.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 164 s    (quincy_hiz)
   PASS  coverage     3 of 3 items passed, 151 s      (quincy_hiz)
   PASS  coverage     3 of 3 items passed, 169 s      (hiz_slice)
   PASS  bench        16 of 16 items passed, 140 s    (hiz_slice)
   PASS  mutants      2 of 2 items passed, 507 s      (hiz_slice)
   ci-logs: every constraint matches
   Verdict: EQUIVALENT (exit 0)                       (placed slice)
   PASS  mutants      2 of 2 items passed, 1462 s     (quincy_hiz)
   wall 1466 s

Alone on the machine, the test took the same time as beside other runs,
as run ci-clean-4 found: the top's mutant check sets its length, and most
of that check runs on one thread and then four. The test stays over the
20 minutes it aims at (pending row ``ci_time``).
