..
   ------------------------------------------------------------------
   revb-bench-1.rst  bench runs of both revisions, stress and probes
   ------------------------------------------------------------------

==========================================================
Run revb-bench-1: bench runs of both revisions and probes
==========================================================

1 Cause
=======

The second revision (specification, section 13) needs every slice and top
run on its RTL, a lost grant to an aged update counted as a bank conflict,
the stalled form of ``test=review`` and a bank-conflict stress run in which
the lanes hold one bank and ordering holds for every query, for both
revisions. The runs below were made with ``make sim-slice``, ``make
sim-top`` (base) and ``make sim-slice-revb``, ``make sim-top-revb``
(second revision, probe builds) on the benches of commit f85ccf8, with the
second revision's RTL from ``make revb-rtl``. Times are the simulator's
wall times; each bench takes about 2.5 to 3 minutes to build.

2 Runs
======

Every run passed on both revisions.

============================================  ==========  ===========
Slice run                                     Base, ms    Second, ms
============================================  ==========  ===========
``test=workload``                             226         313
``test=conflict+stress``                      488         349
``test=alloc``                                266         168
``test=ring``                                 494         345
``test=bucket``                               262         200
``test=review``                               28          33
``test=covered+stale``                        97          106
``test=reset``, ``kind=core``                 1,054       1,098
``test=reset``, ``kind=ring``                 668         445
``test=reset``, ``kind=both``                 1,095       1,132
``test=mixed``, seeds 1 and 2                 263, 216    102, 102
``test=review``, ``review_only=6``            \-          13
============================================  ==========  ===========

============================================  ==========  ===========
Top run                                       Base, ms    Second, ms
============================================  ==========  ===========
``test=workload``                             730         931
``test=order``                                923         873
``test=mapping``                              787         933
``test=mixed``                                1,175       1,537
``test=ring``                                 2,157       3,467
``test=sets``                                 313         419
``test=edges``                                590         940
``test=kill``                                 3,738       6,524
``test=stress``                               663         894
``test=reset``, ``kind=core``                 2,223       3,539
``test=reset``, ``kind=ring``                 2,667       3,976
``test=reset``, ``kind=both``                 2,024       3,408
============================================  ==========  ===========

The workload figures are the same in both revisions: 768 pixels a cycle a
slice, 6,144 at the top, latency 5 cycles.

3 Stress
========

=================================================  =========================================  ==========================================
Phase                                              Base                                       Second revision
=================================================  =========================================  ==========================================
Slice, every lane on bank 5, 1,500 cycles          1,515 results, longest 15; 6 updates       1,245 results, longest 19; 358 updates
                                                   accepted; ``update_ready`` low 1,496       accepted; ``update_ready`` low at most 14
                                                   cycles in a row                            cycles in a row
Slice, lane 0 alone on bank 5                      4,503 results, all without conflict,       4,228 results, 3,002 without conflict,
                                                   longest 5                                  longest 5
Top, every lane of a slice on one bank, 1,000      8,096 results, longest 17; at least 6      6,604 results, longest 21; at least 230
cycles                                             updates a slice                            updates a slice
Top, lane 0 alone                                  24,024 results without conflict,           16,016 without conflict, longest 7
                                                   longest 7 (bound 9)
=================================================  =========================================  ==========================================

In the second revision the probes read a longest head wait of 4 cycles, in
the slice and in each of the eight slices at the top; in the slice's stress
1,264 of 2,499 heads took the bank from a lane after a wait of 4 cycles.

4 Checks seen to fail
=====================

- A copy of the second revision's RTL with the aged grant removed
  (``update_first`` tied to 0) fails the head-wait probe in 11 of the 12
  slice runs and ``review_only=6`` (the workload run passes) and in 10 of
  the 12 top runs (workload and kill pass), for example: the head has
  requested bank word 21 of bank request 00100000 in 5 cycles without a
  grant, over 4. Sign-off's bench alone fails on it too: the stress run
  accepts 6 updates in 1,500 cycles, fewer than one for each five cycles,
  and review case 4 misses its condition.
- A copy that ages the update after one cycle, with a stricter query
  credit, fails the base checks that the lanes held the bank at both
  levels and the top's count of queries without conflict.
- The slice's count of queries without conflict was seen to fail only on
  a bench copy with every lane on one bank in the second phase.

5 Mutants
=========

Mutant checks of the second revision (``--only bench,mutants -j 4``, on
the benches of this record): the slice 28 of 30, 18 of 20 in control
logic, with survivors 21, 27, 96 and 102; the top 29 of 30, 20 of 20, with
survivor 0, the ring node change that also survives in the base top. A
first draw of the second revision's slice left mutants 9 and 18 (a read
select and a forwarding select), which the base bench had caught only by
the chance of its random planes; the bit walk of ``test=bucket`` now
catches both, and the base draw stays at 28 of 30, 17 of 20.

Survivor 21 of the second revision's draw is survivor 20 of the base draw:
a lane queue slot written only when the lane's Q2 stalls for four cycles.
With three lanes and one aged update, Q2 stalls for three cycles at most
(two other lanes and one update, since two aged wins on a bank are at
least five cycles apart). A probe of the lanes' Q2 in the second
revision's conflict+stress, review and mixed runs read a longest stall of
3 on every lane. The survivor is therefore not reachable within the
interface's rules in either revision, contrary to what the pending list
said before.

6 Not covered
=============

- The head-wait probes run only in the probe builds (``make signoff`` runs
  them among its own checks); sign-off's benches cannot reach inside the
  slice, so there the bound shows only through the update rate of the
  stress run and review case 4.
- The probes check that a head waits at most four cycles, not that it is
  never granted over a requesting lane before its fifth request cycle.
- The conflict window of 32 cycles is wide, so in the second revision the
  queries of lane 0 on the updates' bank are not held to the latency bound.
- Coverage and gate-level simulation were not run on these benches here;
  the whole sign-off runs of ``make signoff`` run them. The simulator's
  four-state runs of the benches (``make xsim``) were not run on them.
