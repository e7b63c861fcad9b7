..
   ------------------------------------------------------------------
   ms-5.rst  make signoff on the replaced machine
   ------------------------------------------------------------------

==============================================================
Run ms-5: make signoff on the replaced machine, both revisions
==============================================================

1 Cause
=======

The machine was replaced after run ms-4, with an empty cache, so nothing
built by earlier runs was left. This run shows that the committed files
alone rebuild and sign off both levels there. Commit 4c5d875 differs from
run ms-4's commit 05965a1 in documents and records only, among them the
definition of a bank conflict in interface specification section 6.3.

2 Run
=====

``make signoff`` ran as one call on a clean clone of commit 4c5d875 with
an empty build folder, beside the lock, on the replaced machine (15 cores,
47 GB). It started at 22:11:40 UTC and exited 0 at 01:36:09, after 3 h
24 min, with a peak of 37.2 GB in use. Run ci-clean-11 started beside it
at 01:32, while the second revision's last target checks ran on one core.

==============================================  =========  ==========  ==========
Part                                            From       ms-4        ms-5
==============================================  =========  ==========  ==========
Builds of both revisions, sources to GDS         22:11      18 min      30 min
Sign-off ``hiz_slice``, own checks beside it     22:41      10 min      18 min
Sign-off ``hiz_slice_revb``                      22:59      10 min      15 min
Sign-off ``quincy_hiz``                          23:14      32 min      47 min
Sign-off ``quincy_hiz_revb``                     00:01      36 min      51 min
Own checks after sign-off, both revisions        00:52      25 min      44 min
==============================================  =========  ==========  ==========

Every part took 1.4 to 1.8 times as long as in run ms-4, as the landing
test's parts did in run ci-clean-10.

3 Result
========

The layouts came out as those of run ms-4, byte for byte (``final.def``
sha256 44f050b8…, 4fb011e8…, e1e0ad43… and 9edc6e25…), and every figure
read below equals run ms-4's.

.. code-block:: text

   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hiz_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS quincy_hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS quincy_hiz_revb: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: own checks own-checks-early pass
   signoff: own checks own-checks-early-revb pass
   signoff: own checks own-checks-late pass
   signoff: own checks own-checks-late-revb pass
   signoff: ended 01:36:08, peak memory in use 37231 MB

=======================================  =================  =================
Figure (from each run's report)          ms-4               ms-5
=======================================  =================  =================
Slice setup SS / hold FF (ps)            +25.3 / +2.6       +25.3 / +2.6
Second revision's slice (ps)             +25.4 / +2.5       +25.4 / +2.5
Top setup SS / hold FF, both revs (ps)   +29.6 / +10.1      +29.6 / +10.1
Top drop, power                          1.92%, 634.0 mW    1.92%, 634.0 mW
Slice mutants, all / control             28 of 30, 19/20    28 of 30, 19/20
Slice survivors                          20, 26, 96         20, 26, 96
Second revision's slice survivors        21, 27, 96         21, 27, 96
Top mutants, both revs                   29 of 30, 20/20    29 of 30, 20/20
=======================================  =================  =================

4 What this run does not show
=============================

It adds nothing to run ms-4's list: the turn order bench is not run on
netlists and a release's mutant check does not count it, DRC is judged in
the windows that sign-off draws, and crosstalk is not judged.
``signoff run --release`` was not run.
