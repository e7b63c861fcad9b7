..
   ------------------------------------------------------------------
   top-mutants-3.rst  a second draw of the top's mutants
   ------------------------------------------------------------------

=============================================
Run top-mutants-3: the top's second mutant draw
=============================================

1 Cause
=======

An earlier second draw of the top's mutants (sign-off's mutant check with
seed 2) had left survivor 13, a lookup that ignores the kill of its page,
which no bench run reached. The directed run ``test=kill`` was written for
it, and the draw was run again.

2 Runs
======

Run top-mutants-2 ran the mutant check alone with seed 2 on commit
6e7ce25, whose bench has ``test=kill`` sweeping slice 0 only. It passed
(26 of 30 caught, 86.7% against 85%; 18 of 20 in control logic, 90%
against 70%), and survivor 13 still stood:

.. code-block:: text

   note: survivor 13 (all): rtl/hiz_tag.v:394: '~kill_mask[frame]' stuck at 1,
         in the logic of g_slice[3].u_slice.lane[2].u_lane.look_hit

The change sits in slice 3 alone, and the run met the kill only in slice
0. Commit 14c9500 sweeps every slice in turn. On a copy of the RTL with
the change in slice 3 alone (outside the repository, the slice number
passed down as a parameter of the copy), the run as first written passed
and the new one failed:

.. code-block:: text

   test=kill   806 ms  pass                                   (earlier run)
   test=kill  5540 ms  FAIL  BENCH FAIL slice 3: lane 2 query accepted in cycle 37747
              (s0 p8 b39 ...) returned mask f in cycle 37754, allowed { 0 3 },
              state before it gives 3                          (new run)

Run top-mutants-3 ran the same draw on commit 14c9500 and passed with 27
of 30 caught (90%) and 18 of 20 in control logic (90%). ``test=kill`` now
catches mutant 13:

.. code-block:: text

   13,all,caught,test=kill,"rtl/hiz_tag.v:394: '~kill_mask[frame]' stuck at 1,
      in the logic of g_slice[3].u_slice.lane[2].u_lane.look_hit"

Survivors 20, 24, 29, 102 and 105 stand, as in the earlier draw, with the
causes that ``signoff/pending`` gives. The same commit's bench and
coverage checks of the top passed (run top-bench-3: 15 of 15 bench
items, coverage 3 of 3).
