..
   ------------------------------------------------------------------
   ci-clean-10.rst  landing test on the replaced machine
   ------------------------------------------------------------------

=========================================================
Run ci-clean-10: landing test on a clean clone of 4c5d875
=========================================================

1 Run
=====

The machine was replaced after run ci-clean-9, and its cache started
empty. ``.ci/run`` ran on a clean clone of commit 4c5d875 beside the lock,
with no build folder and HOME empty, alone on the machine (15 cores,
47 GB, as before).

2 Result
========

Every part passed, and the script ended with exit code 0 after 21 min
39 s (21:45:04 to 22:06:43 UTC), 1 min 39 s over the aim of 20 minutes.
The lines below come from its log, beside run ci-clean-9's figures.

==================================  ==============  ===============
Part                                ci-clean-9 (s)  ci-clean-10 (s)
==================================  ==============  ===============
Bench, top                          83              137
Coverage, top                       85              136
Coverage, slice                     99              154
Bench, slice                        77              140
Mutants, slice                      310             441
Early check, slice                  76              97
Early check, top                    45              57
Mutants, top                        990             1,296
==================================  ==============  ===============

Every part took 1.3 to 1.8 times as long as on the earlier machine. The
checks are run ci-clean-9's, since the commits between the two change
records only. The top's mutant check sets the length of the test. From the files of its run folder:

==========================================  ===============  ==========
Step of the top's mutant check              From (UTC)       Took
==========================================  ===============  ==========
Mutated netlist, proof model                21:45:09         1 min
Bench model from the 113 MB netlist          21:46:22         11 min 43 s
Compile of the model, 4 jobs                21:58:05         4 min 7 s
Mutant runs (6 at most) and proofs (2)      22:02:12         4 min 29 s
==========================================  ===============  ==========

The model's build reports 703 s on one thread. Every other part of the
test had ended by 21:55:33, so for the last 11 minutes only the top's
mutant check ran, on 8 of the 15 cores.

3 Fix
=====

Commit 2773d06 gave the top's mutant check 14 cores
(``TOP_MUTANT_CORES``), so that its compile and its runs would take the
cores that the other parts leave. Runs ci-clean-11 and ci-clean-12 timed
the test with it: the compile kept 4 jobs and no more than 6 mutant runs
stood at once, as here, so the change gained nothing and was taken back
(record ci-clean-11). The aim of 20 minutes is not met on this machine.
