..
   ------------------------------------------------------------------
   lanes-count.rst  first synthesis counts and the choice of LANES
   ------------------------------------------------------------------

=================================
Run lanes-count: choice of LANES
=================================

1 Cause
=======

The plan sets ``LANES`` once, after the first synthesis of the full RTL,
to the value whose slice cell count lies nearest the estimate of 26,000
cells. The slice RTL at commit 514459c was synthesized with the project's
script (slow corner, LVT, RVT and SLVT logic, registers kept) at each
value from 1 to 3, with only the header changed.

2 Result
========

The counts are listed below. They include the nine macros and the clock
gates.

=====  ======  =========  ==============  ==========================
LANES  Cells   Registers  Area (um2)      Distance from 26,000 cells
=====  ======  =========  ==============  ==========================
1      15,918  4,477      13,812          10,082
2      20,494  5,426      14,608          5,506
3      25,144  6,375      15,410          856
=====  ======  =========  ==============  ==========================

An earlier count at commit 7a57266, before the query lane was reworked,
gave 15,896, 21,849 and 27,451 cells, and also pointed to three lanes.
The area column includes the 11,587 um2 of macros.

3 Decision
==========

``LANES`` is 3 from commit 87ce013. Each lane adds about 4,650 cells
and 950 registers. The slice estimate of the plan assumed 2 lanes at
25,000 cells, so the two-lane slice came out 18% smaller than planned,
and the measured three-lane slice stands 3% under the estimate. The
cull rate follows: 768 pixels per cycle a slice and 6,144 for the unit.
