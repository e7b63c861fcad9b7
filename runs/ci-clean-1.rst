..
   ------------------------------------------------------------------
   ci-clean-1.rst  landing test on a clean checkout
   ------------------------------------------------------------------

=========================================
Run ci-clean-1: landing test, clean tree
=========================================

1 Cause
=======

The landing script ran on a clean checkout of commit e94a839 with an
empty build folder and an empty HOME, to see the whole landing test
before the work lands.

2 Result
========

Every part passed but the top's mutant check. The lines below come from
its log.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 347 s      (hiz_slice)
   FAIL  mutants      1 of 2 items passed, 1982 s     (quincy_hiz)
           fail all: 80 % (at least 85), 24 of 30 caught
   real  33m4.529s

The slice flow, its log and floorplan checks, the equivalence of the
placed slice (proved equal) and the early checks of both levels passed.
The whole run took 33 minutes, most of it the top's mutant check.

3 Diagnosis and what followed
=============================

The top bench has only one ring packet in flight at a time and gives each
slice much less directed traffic than the slice bench, so mutants in the
ring flow between nodes, in high frames, in range buckets under stalls,
in clears and at bucket edges inside single slices survive. The miss was
listed in ``signoff/pending`` as ``quincy_hiz:mutants`` with its figure,
so that the check still runs and reports it as open. Better top runs are
the next work.
