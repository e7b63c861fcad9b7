..
   ------------------------------------------------------------------
   slice-place-1.rst  first placement of the slice at two lanes
   ------------------------------------------------------------------

========================================
Run slice-place-1: slice, two lanes
========================================

1 Cause
=======

First run of the slice flow from synthesis to detailed placement at the
real period of 909 ps, with scan flops, clock gates, 5% derates, 10% on
the SRAM views and 25 ps of setup uncertainty. Clocks are ideal and
wires are estimated from placement. The RTL was a two-lane version from
before commit 7a57266, never committed as such.

2 Result
========

The placement met the floorplan targets and came within the 45 ps
margin. The figures below come from the detailed placement report.

==========================  ============
Figure                      Value
==========================  ============
Cells after synthesis       20,542
Core                        207.25 x 138.24 um
Starting utilization        51.9%
Placed utilization          54%
Worst setup slack           -1.9 ps
Total negative slack        -1.9 ps
Scan chains                 9 (653 to 655 flops on clk, 53 on ring_clk)
==========================  ============

The worst paths ran from ``update_valid`` through the credit count to
``update_ready`` (8 cells, 242 ps inside the slice), from
``update_valid`` to the bank requests through the slot reservation, and
through the tile corner sums, the block-valid select over 2,048 bits and
the input queue's entry select into the ``7*dzdx`` adder.

3 Fix that followed
===================

Commit 7a57266 changed the update pipe and the crossbar, and the same
flow on it gave -38.2 ps worst slack and -87.2 ps total at 54%
utilization (slice-place-1b), still inside the margin. Commit 514459c
then reworked the paths above: the query lane keeps a registered queue
head and the bucket of its range bound instead of the raw range, the
block-valid bits are taken at the grant, and the update pipe prepares its
bank request a cycle ahead. The first run after it, at three lanes
(slice-place-2), placed at +9.9 ps. Not run: clock tree, routing, hold
repair.
