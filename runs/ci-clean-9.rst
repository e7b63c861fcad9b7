..
   ------------------------------------------------------------------
   ci-clean-9.rst  landing test with the turn order bench
   ------------------------------------------------------------------

=========================================================
Run ci-clean-9: landing test on a clean clone of 9f31b22
=========================================================

1 Run
=====

``.ci/run`` ran on a clean clone of commit 9f31b22 beside the lock, with
no build folder and HOME empty, after run ms-4 had ended and with nothing
else heavy on the machine. Since commit 05965a1 the slice's mutant check
also runs the turn order bench.

2 Result
========

Every part passed, and the script ended with exit code 0 after 16 min 32 s
(21:08:34 to 21:25:06 UTC), within the aim of 20 minutes. The lock checks
applied and passed. The lines below come from its log.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 83 s    (quincy_hiz)
   PASS  coverage     3 of 3 items passed, 85 s     (quincy_hiz)
   PASS  coverage     3 of 3 items passed, 99 s     (hiz_slice)
   PASS  bench        16 of 16 items passed, 77 s    (hiz_slice)
   PASS  mutants      2 of 2 items passed, 310 s     (hiz_slice)
   ci-logs: every constraint matches
   PASS  sdc          21 of 21 items passed, 76 s    (early check, slice)
   PASS  sdc          21 of 21 items passed, 45 s    (early check, top)
   PASS  mutants      2 of 2 items passed, 990 s     (quincy_hiz)

The slice's coverage check notes that its lines (98.6%) and branches
(98.5%) are reached by the slice bench alone, which is what a release
counts. The equivalence of the placed slice passed (exit 0). The top's
mutant check, 990 s, sets the length of the test.
