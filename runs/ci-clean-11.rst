..
   ------------------------------------------------------------------
   ci-clean-11.rst  landing test with 14 mutant cores
   ------------------------------------------------------------------

=========================================================
Runs ci-clean-11 and ci-clean-12: landing test, 14 cores
=========================================================

1 Runs
======

Both ran ``.ci/run`` with an empty HOME on a clean clone of commit 2773d06,
which gives the top's mutant check 14 cores (record ci-clean-10), beside
the lock and with no build folder. Run ci-clean-11 started at 01:31:55 UTC
while the last single-core target checks of run ms-5 ran beside it for
four minutes. Run ci-clean-12 started at 02:03:38 with nothing else on the
machine.

2 Result
========

Both passed with exit code 0, in 30 min 2 s and 27 min 44 s, against the
aim of 20 minutes. The step that sets the length, the top's mutant model
built on one thread, took 1,008 s and 940 s, against 703 s in run
ci-clean-10 on the same machine and commit but for the core count, and
every other part was slower by a like share. The machine's speed varied
between the runs, so they compare only within each run.

==========================================  ==============  ===============  ===============
Part of the landing test                    ci-clean-10     ci-clean-11      ci-clean-12
==========================================  ==============  ===============  ===============
Whole test                                  21 min 39 s     30 min 2 s       27 min 44 s
Bench, top / slice (s)                      137 / 140       217 / 199        243 / 217
Mutants, slice (s)                          441             602              632
Top mutant model, build on one thread (s)   703             1,008            940
Top mutant model, compile in 4 jobs         4 min 7 s       5 min 56 s       5 min 10 s
Top mutant runs and survivor analysis       4 min 29 s      5 min 25 s       4 min 56 s
Every other part done, before the model     yes             yes              yes
==========================================  ==============  ===============  ===============

The compile keeps 4 jobs whatever the core count, and in both runs, as in
run ci-clean-10 on 8 cores, no more than 6 mutant runs and 2 proofs stood
at once (from the start and end times of their files). The added cores
raised no part's parallelism, so the core count is set back to 8. About 21 minutes of run ci-clean-12 are the build and compile of the
top's mutant model inside the sign-off command, which the project's job
counts and order cannot shorten. Every check stays in the test. Pending row
``ci_time`` holds the miss.
