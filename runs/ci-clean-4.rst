..
   ------------------------------------------------------------------
   ci-clean-4.rst  landing test with the top's mutant check first
   ------------------------------------------------------------------

=================================================================
Run ci-clean-4: landing test, the top's mutant check on its own
=================================================================

1 Cause
=======

The landing test took 36 min 45 s and 26 min (runs ci-clean-2 and
ci-clean-3) against an aim of 20 minutes, and the top's mutant check took
2,202 s and 1,549 s of it. The logs of that check were read phase by phase
to see where its time goes.

2 Diagnosis
===========

The check reads and mutates the RTL, builds one simulation model that
holds every mutant, compiles it, runs every bench run with no mutant on,
and then takes the mutants. The model is built on one thread and compiled
with four jobs, whatever the core count. Each mutant first gets a proof
that runs to its limit of about 20 s, and only then its runs, shortest
run first (``test=sets`` catches 37 of the 50). The survivor of the draw
(mutant 0) gets all eleven runs and then an analysis of its own.

The table below gives the phases of three runs of the check. The first
ran in a work folder with the old target at four cores, the second is
run ci-clean-3 at five cores, and the third this run.

=====================================  ===============  ===============  ===============
Phase of the top's mutant check        Old, 4 cores     ci-clean-3       ci-clean-4
=====================================  ===============  ===============  ===============
Reading and mutating the RTL           269 s            170 s            82 s
Building the model, one thread         851 s            811 s            806 s
Compiling the model, four jobs         302 s            254 s            268 s
Runs with no mutant on                 18 s             15 s             13 s
Mutants and the survivor's analysis    375 s            298 s            299 s
Whole check                            1,816 s          1,549 s          1,469 s
=====================================  ===============  ===============  ===============

With the bench in the same call, the model waited for the bench's compile
before it was built: about 160 s at four cores and 94 s at five. At four
and five cores the mutants' proofs, three and four at a time, set the end
of the last phase.

3 Change
========

Commit 996ff08 starts the top's mutant check first, in a sign-off call of
its own on eight cores, and moves the top's lock, design and bench checks
to a second call. The other sign-off calls run at a lower priority, and the
slice's early check runs beside the slice routing for the top's timing
views. No check, bench run or group was removed, and the runs, their
limits and the mutant draw are unchanged.

The order of the runs in the design descriptions and their ``seconds``
were left as they are. The mutant runs go shortest first, whatever that
order, and the time limit of each follows from the run's own time with no
mutant on (ten seconds plus five times it, in the scripts beside the
logs). Four mutants stall a run until the bench's watchdog or that limit
ends it, which cost about 45 core seconds in all.

4 Result
========

The landing script ran on a clean clone of commit 996ff08, with an empty
build folder and an empty HOME, held to eight of the machine's 15 cores,
while other runs kept the load average between 10 and 15. Every part
passed, and the script ended with exit code 0 after 24 min 33 s. The lines
below come from its log.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 177 s    (quincy_hiz)
   PASS  coverage     3 of 3 items passed, 174 s      (quincy_hiz)
   PASS  coverage     3 of 3 items passed, 194 s      (hiz_slice)
   PASS  bench        16 of 16 items passed, 161 s    (hiz_slice)
   PASS  mutants      2 of 2 items passed, 578 s      (hiz_slice)
   ci-logs: every constraint matches
   check_floorplan: PASS
   PASS  mutants      2 of 2 items passed, 1469 s     (quincy_hiz)
   wall 1473 s

The equivalence of the placed slice to the RTL (proved equal) and the early
constraint checks of both levels passed too.

The parts ran as below, in minutes from the start.

==============================================  ============  =========
Part                                            From, to      Wall
==============================================  ============  =========
Top mutant check, eight cores                   0:00, 24:29   1,469 s
Top lock, design and bench, four cores          0:01, 2:58    177 s
Slice lock, design, bench and mutants           0:00, 9:39    578 s
Top coverage, two cores                         3:00, 5:53    173 s
Slice coverage, two cores                       5:54, 9:08    193 s
Slice synthesis to detailed placement           9:08, 9:50    42 s
Equivalence of the placed slice                 9:50, 10:11   21 s
Slice early check                               9:51, 12:05   134 s
Slice routing, timing views, top synthesis      9:50, 11:37   107 s
Top early check                                 11:38, 12:44  66 s
Whole landing test                              0:00, 24:33   1,473 s
==============================================  ============  =========

The mutant checks gave the same verdicts as before: top 29 of 30 and 20
of 20 in control logic, survivor 0, mutant 94 proved equivalent; slice 28
of 30 and 17 of 20, survivors 20, 26, 96, 102 and 109.

5 What is left
==============

At eight cores the mutants were done 208 s into the last phase, and the
analysis of survivor 0 set its end. Its runs ended 56 s in, its analysis
started 152 s later, ran for 70 s, and a last proof of 20 s closed the
check. More cores would not shorten this. Building and compiling the model
take about 18 minutes on their own, and with the survivor's analysis the
check cannot end much before 24 minutes on this machine. The landing test
alone on the machine would take about as long as this run, because the
other parts had ended by 12:44 and the model's build, the longest phase,
ran faster here than in any earlier run. The aim of 20 minutes is not met.

Not measured were the test alone on an idle machine and the mutant check
at more than eight cores.
