..
   ------------------------------------------------------------------
   ci-clean-6.rst  landing test on the layout scripts of release 1.1
   ------------------------------------------------------------------

=====================================================
Run ci-clean-6: landing test of release 1.1's scripts
=====================================================

``.ci/run`` ran on a clean clone of commit 39904a0, which holds the top's new
floorplan, with an empty HOME and a build folder of its own under
/var/cache that started empty. It exited 0 in 25 min 12 s. Every sign-off
call of the test read SIGNOFF PARTIAL, as ``--only`` and ``--early`` runs
do, with no failing check, and the slice's floorplan check passed.

Flat timing (three sessions at a time) and the target checks of record
top-signoff-6 ran beside it for part of that time, so the time is not that
of the machine alone (24 min 26 s in run ci-clean-5). The lock check was not
applicable, since the clone had no lock beside it. Later commits change
records, documents and the flat-timing scripts, which the landing test does
not run.
