..
   ------------------------------------------------------------------
   ci-clean-8.rst  landing test after the hand-off views' change
   ------------------------------------------------------------------

=========================================================
Run ci-clean-8: landing test on a clean clone of aef87b8
=========================================================

1 Run
=====

``.ci/run`` ran on a clean clone of commit aef87b8 with an empty build
folder and HOME set to an empty folder, after run ms-3 had ended, with
nothing else heavy on the machine. Since commit 3929aad the top's early
check also waits for the slice's hand-off views (its extraction and
three timing models).

2 Result
========

Every part passed, and the script ended with exit code 0 after 17 min 4 s
(16:58:02 to 17:15:06 UTC), within the aim of 20 minutes; pending row
``ci_time`` is closed with it. The lines below come from its log, in the
order in which they ended.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 105 s   (quincy_hiz)
   PASS  coverage     3 of 3 items passed, 89 s     (quincy_hiz)
   PASS  coverage     3 of 3 items passed, 80 s     (hiz_slice)
   PASS  bench        16 of 16 items passed, 92 s    (hiz_slice)
   PASS  mutants      2 of 2 items passed, 381 s     (hiz_slice)
   ci-logs: every constraint matches
   PASS  sdc          21 of 21 items passed, 83 s    (early check, slice)
   PASS  sdc          21 of 21 items passed, 47 s    (early check, top)
   PASS  mutants      2 of 2 items passed, 1021 s    (quincy_hiz)

The equivalence of the placed slice passed (exit 0) without the setting
that let the reference's unknown values match anything. The top's mutant
check, 1,021 s, sets the length of the test.
