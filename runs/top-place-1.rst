..
   ------------------------------------------------------------------
   top-place-1.rst  first placement of the top at two lanes
   ------------------------------------------------------------------

=====================================
Run top-place-1: top, two lanes
=====================================

1 Cause
=======

First run of the top flow from synthesis to detailed placement, with
eight slices read as abstracts and timing views made from the placed,
unclocked slice (commit 7a57266, two lanes). Clocks are ideal and wires
are estimated from placement, so every figure is an estimate.

2 Result
========

The top's own paths met the period with margin. The figures below come
from the top's detailed placement report.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Die                         866.8 x 416.6 um
Spine                       129.3 um (2,354 wires at its west end)
Channels between slices     5.0 um
Top's own cells             20,878 (4,175 scan flops, 12,358 repeaters)
Placed utilization          68% of the core, slices included
Worst setup slack           +141 ps
Worst hold slack            +28 ps at SS, +13 ps at FF
==========================  ==========================================

The worst path ran from the east port register to slice 0's
``update_max[13]``, arriving at 600 ps against the slice's budget.

3 Diagnosis and fix
===================

At first every port register stood beside its pin and each of about
4,000 inputs missed hold by 6.4 ps at the fast corner. The port
registers were moved into regions 100 um in from each edge, whose input
wire gives +13 ps of hold margin, and about 3,800 hold buffers were no
longer needed. The repeater count varied from 20,900 to 28,100 between
runs and was traced to the clock-path entries of the slice's timing
view. It is still open.
