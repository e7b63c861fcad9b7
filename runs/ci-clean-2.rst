..
   ------------------------------------------------------------------
   ci-clean-2.rst  landing test on a clean checkout, after sign-off
   ------------------------------------------------------------------

=========================================================
Run ci-clean-2: landing test, clean tree, after sign-off
=========================================================

1 Cause
=======

The landing script ran on a clean clone of commit 5d34cca, with an empty
build folder and an empty HOME, after the whole sign-off runs of both
levels (record top-signoff-5) and with the benches' new directed runs
``test=covered`` and ``test=kill``.

2 Result
========

Every part passed, and the script ended with exit code 0 after 36 min 45 s
at three jobs side by side. The lines below come from its log.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 235 s    (hiz_slice)
   PASS  mutants      2 of 2 items passed, 504 s      (hiz_slice)
   PASS  bench        15 of 15 items passed, 260 s    (quincy_hiz)
   PASS  mutants      2 of 2 items passed, 2202 s     (quincy_hiz)
   PASS  coverage     3 of 3 items passed, 211 s      (hiz_slice)
   PASS  coverage     3 of 3 items passed, 212 s      (quincy_hiz)
   ci-logs: every constraint matches
   check_floorplan: PASS

The slice flow through detailed placement, the equivalence of the placed
slice to the RTL (proved equal) and the early constraint checks of both
levels passed too. The mutant checks left the survivors that
``signoff/pending`` lists for both levels (slice 20, 26, 96, 102 and 109;
top 0).

3 Run ci-clean-3
================

The same script ran again on a clean clone of commit e54ffa7, after the
top bench's kill run was swept over every slice, and every part passed:
the benches (16 and 15 items), both mutant checks (slice 387 s, top
1,549 s) and both coverage checks, the slice flow, the equivalence of
the placed slice and the early checks. The run took 26 minutes.
