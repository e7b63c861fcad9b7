..
   ------------------------------------------------------------------
   ms-1.rst  one make signoff run from a clean checkout, both revisions
   ------------------------------------------------------------------

============================================================
Run ms-1: make signoff from a clean checkout, both revisions
============================================================

1 Run
=====

A first start, on the commit before, was stopped during its builds so
that the second revision's probe runs could join the own checks.
``make signoff`` then ran as one call on a clean clone of commit a0cb987, with
an empty build folder (a new link under /var/cache), on this machine (15
cores, 47 GB). It built both levels of the first revision from the sources
to GDS, the second revision's slice by the ECO stage on the first
revision's routed database, and the second revision's top GDS and views.
It then ran the four whole sign-off runs and the project's own checks of
both revisions, and exited 0. Commits after a0cb987 change documents and
records only, add the second revision's rows of ``runs/signoff.csv``,
which these runs wrote, and add a make target for a picture.

The layouts came out as before, byte for byte. The slice's ``final.def``
has sha256 44f050b8… and the top's e520b5c2…, the layouts of records
slice-route-1 and top-route-1. The second revision's slice has 4fb011e8…
(record eco-revb-1).

2 Verdicts
==========

The verdict lines of the four runs are listed below.

.. code-block:: text

   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hiz_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS quincy_hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS quincy_hiz_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The two second-revision runs had no row in ``runs/signoff.csv``. The
target therefore ran them with ``--record``: they wrote their figures,
which are committed, and their record check was not applicable. The first
revision's runs compared their figures with the file and passed.

==========================  ===============  ===============  ===============  ===============
Figure                      hiz_slice        hiz_slice_revb   quincy_hiz       quincy_hiz_revb
==========================  ===============  ===============  ===============  ===============
Setup at SS                 +25.3 ps         +25.4 ps         +35.8 ps         +35.8 ps
Hold at FF                  +2.6 ps          +2.5 ps          +7.8 ps          +7.8 ps
Static drop, VDD / VSS      0.53 / 0.54%     0.53 / 0.54%     1.92 / 1.98%     1.92 / 1.98%
Power, workload at TT       68.39 mW         68.41 mW         633.16 mW        633.28 mW
Mutants, all / control      28/30, 17/20     28/30, 18/20     29/30, 20/20     29/30, 20/20
DRC windows judged          66 of 330        66 of 330        873 of 4,361     873 of 4,361
Frozen                      \-               7 of 7 items     \-               26 of 26 items
Goals                       3 of 3           5 of 5           1 of 1           1 of 1
==========================  ===============  ===============  ===============  ===============

The second revision's slice goals include ``cells_added`` 62 (at most
80) and ``cells_moved`` 0 (at most 300). Its [frozen] table found no
change to ports, pins, pin order, outline, clock tree or placement, with
the three new flops excepted. The second revision's top's table found no
change to its netlist, clock tree, logic, placement, pins, outline or any
layer's wires. The survivors are slice 20, 26, 96, 102 and 109, slice
second revision 21, 27, 96 and 102, and top 0 in both revisions
(``signoff/pending``).

3 Own checks
============

- Before the sign-off runs, beside the slices' runs:

  - first revision (log ``own-checks-early``): scan shift of all 11 slice
    and 97 top chains, and the four-state reset runs of the RTL and the
    netlists at both levels, pass;
  - second revision (log ``own-checks-early-revb``): the macro check (9
    macros in the same places and orientations), scan shift of all 11 and
    97 chains (slice chain 3 and top chains ``12 + 11s`` with 635 flops),
    and the four-state reset runs pass. Every slice and top run of the
    second revision's probe builds passes, with the longest head wait 4
    cycles in the slice and in each of the eight slices at the top.

- After them:

  - first revision (log ``own-checks-late``): flat timing passes in 6 of
    6 modes and corners (+32.2 ps setup at SS, +5.9 ps hold at FF, port
    paths +7.8 ps), and the target checks pass;
  - second revision (log ``own-checks-late-revb``): flat timing the same,
    and the target checks of the unit and of the slice alone pass (slice
    SLVT 9.0%, unit 11.6%, start utilization 52.0%, M6 bands 33.3% and
    9.472 um).

4 Time and memory
=================

The run took 2 h 58 min 24 s. The steps took:

- the builds of both revisions, 6 minutes;
- the slice's run, 13;
- the second revision's slice, 12;
- the top's run, 54;
- the second revision's top, 65;
- the own checks after the runs, 28.

The own checks before the runs ran beside the slices' runs.

Memory in use on the machine peaked at 38.4 GB, during the second
revision's top run. At 01:08:55, when the own checks after the runs had
begun, a landing test was started beside them on another clone. Memory
in use then reached 45.3 GB, and the machine's limit killed that landing
test's simulator build. The sign-off target printed that figure as its
peak. No part of run ms-1 was killed, and its own checks passed. The
landing test was run again alone afterwards (record ci-clean-5).
