..
   ------------------------------------------------------------------
   top-signoff-5.rst  whole sign-off runs of both levels on the final layouts
   ------------------------------------------------------------------

==========================================================
Run top-signoff-5: whole sign-off of the top, with its way
==========================================================

1 Cause
=======

The top had reached GDS (record top-route-1), but no whole sign-off run of
it had ended: its DRC had never been run to its end, and its drop had been
judged with sources on every M7 strap rather than at the chip's M8
crossings. The runs below took both levels through whole sign-off runs,
the slice first, on a build machine that started with an empty build
folder.

2 Rebuild
=========

Both levels were rebuilt from the committed sources at commit 7150ed7,
from synthesis to GDS and the hand-off views, in one make call of 4 min 40 s
on this machine. The top's routed DEF came out byte for byte as before
(sha256 ``e520b5c2...``), so the layouts judged here are those of record
top-route-1 (commit b25f39f), and the own checks of record checks-1 (scan
shift, four-state reset runs, flat timing, targets) still speak for them.

3 Runs in order
===============

=================  ========  =====================================================================
Run                Commit    Outcome
=================  ========  =====================================================================
top-signoff-3      7150ed7   FAIL on levels, drc and record; every other check passed
slice-signoff-2    352ab05   SIGNOFF PASS for ``hiz_slice``, with the two new bench runs
top-signoff-4      352ab05   stopped after its drop check, which read 2.62% on VDD against 2.25%
top-signoff-5      d1dcdb3   SIGNOFF PASS for ``quincy_hiz``
=================  ========  =====================================================================

Run top-signoff-3 (whole, 49 minutes at 12 jobs) failed on three checks:

- drc: the deck found no violation in the 873 windows of the die's 4,361
  that sign-off draws (2,947 s); 363,838 markers lie in 13 rules that
  stock blocks break too, which sign-off does not judge. The check failed
  only on its pending row, which no longer covered a failure.
- record: the same, on its pending row.
- levels: ``hiz_slice: no run of its own has judged this GDS``. The slice's
  own sign-off run was not on the rebuilt machine. Without it the top also
  counted no power for the slices (power 86.0 mW, no macro power), so its
  drop of 0.76% on VDD and 0.86% on VSS was not a true figure.

Run slice-signoff-2 then signed the slice off again, on the rebuilt GDS
and the benches with the new directed runs ``test=covered`` (slice) and
``test=kill`` (top): setup +25.3 ps at SS, hold +2.6 ps at FF, drop 0.54%,
68.39 mW, 98.6% of lines and 98.5% of branches, mutants 28 of 30 (17 of 20
in control logic), DRC clean in 66 of 330 windows. Its figures equal those
of run slice-signoff-1.

Run top-signoff-4, with the slice's run in place, counted each slice at
the 68.39 mW of its own run, 633 mW in all, and its drop check read:

.. code-block:: text

   Net              : VDD
   Total power      : 6.33e-01 W
   Worstcase voltage: 6.82e-01 V
   Worstcase IR drop: 1.84e-02 V
   Percentage drop  : 2.62 %

The lowest voltages were at the eight slice instances (681.6 mV at
``g_slice[6]``, 681.7 mV at ``g_slice[5]``), the two inner slices of each
row first, against 693 mV at the worst of the top's own cells. The sources
were the crossings of the chip's M8 straps at a pitch of 21.6 um for each
net (3,703 points on VDD), and the path from a crossing to the slices runs
up to 10.8 um along an M7 strap. With a source on every M7 strap, the same
grid had read 1.28% (run top-ir-1). The run was stopped after this check,
since it could no longer pass.

4 Fix
=====

The integration notes now ask the chip for M8 straps at a pitch of at most
10.8 um for each net, one VDD and one VSS row every 10.8 um, offset by
5.4 um. ``make top-ir-sources`` wrote the new crossings, 7,245 points on
VDD and 7,290 on VSS, into the generated source list. The top's grid and
layout are unchanged.

5 Figures
=========

Run top-signoff-5 read the files of commit d1dcdb3 (the pending list as
committed after it) and the slice's run slice-signoff-2. It took 70
minutes at 12 jobs, most of it in DRC (3,524 s) and the drop (4,216 s),
which ran side by side.

=========================  ==================================================
Figure                     top-signoff-5
=========================  ==================================================
Setup slack, func          +35.8 ps (SS), +154.6 ps (TT), +216.3 ps (FF)
Hold slack, func           +28.1 ps (SS), +16.0 ps (TT), +7.8 ps (FF)
Setup slack, shift         +708.7 ps (SS)
Clock skew, latency        33.9 ps, 574.5 ps at SS; port skew 18.5 ps
Static IR drop             1.92% on VDD, 1.98% (13.9 mV) on VSS against 2.25%
Power                      633.2 mW, of which the slices 547.1 mW
DRC                        0 violations in 873 of 4,361 windows
LVS, routing               pass; 0 router violations
Cells                      10,906 synthesized, 55,577 placed at the top,
                           216,016 at both levels
Mutants                    29 of 30, 20 of 20 in control logic
Coverage                   100% of lines and branches (the top's coverage check)
Levels                     the slice's run slice-signoff-2 reads PASS
=========================  ==================================================

The verdict lines of the run read as below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 518 s
   PASS  drc          3 of 3 items passed, 3524 s
           note: the deck ran on 873 of the die's 4361 windows; --seed draws others
           note: 363838 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 4216 s
           drop/VDD  1.9171 % (at most 2.25), 13.4 mV at g_slice[6].u_slice (335.508, 74.886)
           drop/VSS  1.9796 % (at most 2.25), 13.9 mV at g_slice[3].u_slice (775.332, 413.502)
   PASS  levels       1 of 1 items passed
           hiz_slice  build/signoff/hiz_slice/report.json says PASS
   PASS  mutants      2 of 2 items passed, 2425 s
           note: survivor 0 (all): rtl/hiz_ring_node.v:139: g_slice[0].u_slice.u_ring.ring_valid_q
                 inverted in '~ring_in_valid', in the logic of g_slice[1].u_slice.u_ring.ring_ready_q
   SIGNOFF PASS quincy_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run recorded its main figures in ``runs/signoff.csv``.

The project's own checks ran again on the rebuilt files, in the calls
that ``make signoff`` makes after the sign-off runs: run scan-final-3
shifted every chain of the final netlists (11 in the slice, 97 at the
top), run xreset-final-3 gave no unknown control output after
reset on the RTL and the final netlists of both levels, run flat-2 timed
the top with the eight slices and their extraction in six sessions
(``flat_timing: PASS, 6 modes and corners``, +32.2 ps setup at SS and
+5.9 ps hold at FF between registers, -1.3 ps on a ring input port path
at FF, reported only), and run targets-2 passed every target that has a
stated figure (``check_targets: PASS, 34 items without a stated limit``).
Their figures equal those of record checks-1.

6 Weak points
=============

- The drop on VSS leaves 0.27 points of the top's share, and that on VDD
  0.33, with the chip's M8 straps at the pitch that the integration notes
  now ask for. Within the drop check, a first analysis of each net read
  2.02% on VDD and 2.21% on VSS before the figures above; only the check's
  own verdict and figures are taken here.
- DRC judged the 873 windows of the die's 4,361 that sign-off draws with
  its default seed; the other windows were not run.
- The lowest voltages are at the slice instances, which the top's drop
  analysis takes as loads on its own grid. The slice's own drop (0.54%,
  run slice-signoff-2) comes on top, 2.52% in all against the 3% of the
  requirements.
- Timing inside the slices rests on the slices' timing models at the top;
  flat timing across both levels is run by the project's own check
  (record checks-1), not by sign-off.
