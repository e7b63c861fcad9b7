..
   ------------------------------------------------------------------
   ms-4.rst  make signoff with the turn order bench
   ------------------------------------------------------------------

==================================================================
Run ms-4: make signoff with the turn order bench, both revisions
==================================================================

1 Cause
=======

The slice's mutant check left the turn-pointer mutants 102 and 109 of its
draw, and 102 of the second revision's draw, surviving (run ms-3). They
flip a bit of a bank's turn pointer, so that after a cycle without a lane
grant another lane goes first, against interface specification section
8.2. The slice bench checks every result and the order within each lane,
but not which lane a bank grants first, and sign-off's lock check holds
the benches as they are. Commits fff2ff5 to 05965a1 add a bench of their own for that
order, ``hiz_turn_tb`` (specification, section 12.1), and run it as an
extra bench of both slice sign-off configurations, with ``+revision=1``
and ``+revision=2``.

2 Run
=====

``make signoff`` ran as one call on a clean clone of commit 05965a1 with
an empty build folder, beside the lock, alone on this machine (15 cores,
47 GB) but for the writing of this record. It started at 18:56 UTC and
exited 0 at 21:07, after 2 h 11 min, with a peak of 40.0 GB in use.

==============================================  =========  ==========
Part                                            From       Took
==============================================  =========  ==========
Builds of both revisions, sources to GDS         18:56      18 min
Sign-off ``hiz_slice``, own checks beside it     19:14      10 min
Sign-off ``hiz_slice_revb``                      19:24      10 min
Sign-off ``quincy_hiz``                          19:34      32 min
Sign-off ``quincy_hiz_revb``                     20:06      36 min
Own checks after sign-off, both revisions        20:42      25 min
==============================================  =========  ==========

The clone stood beside the lock, so each run's lock check applied and
passed. The layouts came out as those of run ms-3, byte for byte
(``final.def`` sha256 44f050b8…, 4fb011e8…, e1e0ad43… and 9edc6e25…).

.. code-block:: text

   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hiz_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS quincy_hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS quincy_hiz_revb: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: own checks own-checks-early pass
   signoff: own checks own-checks-early-revb pass
   signoff: own checks own-checks-late pass
   signoff: own checks own-checks-late-revb pass
   signoff: ended 21:07:20, peak memory in use 40035 MB

3 Mutants
=========

Every figure of the four runs equals run ms-3's but the slices' mutant
counts and the benches' run times. The slice's coverage reads 290 of 294
lines and 133 of 135 branches, the same percentages as in run ms-3.

==========================  ===============  ===============  ===============  ===============
Mutant check                ms-3 slice       ms-4 slice       ms-3 revb slice  ms-4 revb slice
==========================  ===============  ===============  ===============  ===============
All modules                 28 of 30         28 of 30         28 of 30         28 of 30
Control logic               17 of 20         19 of 20         18 of 20         19 of 20
Survivors                   20, 26, 96,      20, 26, 96       21, 27, 96,      21, 27, 96
                            102, 109                          102
==========================  ===============  ===============  ===============  ===============

From ``mutants/mutants.csv`` of the two slice runs:

.. code-block:: text

   102,control,caught,hiz_turn_tb.revision=1,"rtl/hiz_bank_xbar.v:91: u_xbar.bank[7].turns.pointer[1] inverted ...
   109,control,caught,hiz_turn_tb.revision=1,"rtl/hiz_bank_xbar.v:91: u_xbar.bank[6].turns.pointer[0] inverted ...
   102,control,caught,hiz_turn_tb.revision=2,".../revb/rtl/hiz_bank_xbar.v:97: u_xbar.bank[7].turns.pointer[1] inverted ...

The bench is seen to fail on each of them (``mutants/runs/102.log`` and
``109.log``):

.. code-block:: text

   BENCH FAIL cycle 4756: bank 7 granted lane 0 of 111 in cycle 4754; lane 1 leads after the grant of cycle 4752
   BENCH FAIL cycle 4163: bank 6 granted lane 0 of 111 in cycle 4161; lane 1 leads after the grant of cycle 4159

Its runs without a mutant pass on both revisions' RTL in 0.02 s each:

.. code-block:: text

   contentions judged 600, after a cycle without a lane grant 224, after an update 72, not judged after reset 8, aged updates 0
   contentions judged 600, after a cycle without a lane grant 232, after an update 72, not judged after reset 8, aged updates 8

The first line is the first revision's and the second the second
revision's, in which an aged update takes each bank once and the next
contention is judged against the held pointer.

4 What this run does not show
=============================

- Sign-off runs an extra bench in its mutant and coverage checks only: the
  turn order bench is not run on the synthesized or final netlists, and a
  release's mutant check does not count it, so that 102 and 109 would
  survive there (pending row ``slice_survivors``).
- The bench drives one bank at a time, so a fault by which one bank's
  grant moves another bank's pointer is not judged, and it does not check
  the exact cycle of an aged update's win.
- The first contention on each bank after the core reset is counted, not
  judged, since the interface leaves it free.
