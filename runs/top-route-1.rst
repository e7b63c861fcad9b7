..
   ------------------------------------------------------------------
   top-route-1.rst  top clock tree, routing, GDS and sign-off checks
   ------------------------------------------------------------------

=====================================================
Run top-route-1: top from placement to GDS
=====================================================

1 Cause
=======

The top had reached detailed placement against the placed slice's views
(run top-place-3). With the slice routed (run slice-route-1), its views
were written again from the routed slice and its extraction, one corner a
session, and the top was taken through new stages to a GDS merged with
the slice's layout (commit b25f39f). Its sign-off checks ran in run
top-signoff-1, all but DRC and mutants, and its mutants in run
top-mutants-1.

2 Findings and fixes
====================

Four faults were found on the way, each by sign-off, and mended before the
last layout.

- The top's M6 straps lay over the slices' own M6 supply pins, so both
  grids put vias there, and the M6 to M7 cuts stood too close (7,840
  spacing markers). The top's M6 straps now stand in the spine only.
- ``rst_n`` met its synchronizer with no buffer at the port. The clock-tree
  stage now puts a buffer on every port that meets logic directly.
- LVS found 30,178 n-wells with no tap, because the spine's rows were
  filled only in narrow gaps. Filling every row would take 5.4 million
  filler cells, so each group of cells without a tap now gets one, and
  gaps of up to 8 sites are filled.
- The static drop read 3.75% on VDD at the west port registers and 2.56%
  on VSS at the slices' loads, against the top's share of 2.25%. M5 and M7
  now repeat every 5.4 um for each net, and M6 in the spine every 10.8 um,
  which gave 1.28% and 1.33%.

Repair after global route also covers ``scan_en``, whose case-held net had
left 33 flop pins at 343 ps of slew against 320 ps.

3 Figures
=========

The stage figures below are the router's own, at five to six threads. The
chain from the grid to the GDS takes about 4 minutes.

================  =====  ============  =========  ===============================================
Stage             Time   Setup, SS     Hold       Notes
================  =====  ============  =========  ===============================================
clock tree        20 s   +33 ps        +10 ps     tree skew 15 ps, balanced to the slices' 176 ps
global route      30 s   +42 ps        +10 ps     no overflow of real capacity
detailed route    70 s   +34 ps        +2.3 ps    no router violations
final and GDS     65 s   \-            \-         55,577 own cells, 23.3% SLVT
================  =====  ============  =========  ===============================================

Run top-signoff-1 ran every sign-off check of the top on the last layout
but DRC and mutants. It was stopped by the machine's memory limit after its
timing checks, so power, drop, grid, routing, LVS, macros, clocks, the
constraint checks and levels were run again in run top-signoff-2. Of those,
power, grid, LVS, macros and routing passed before this record was written,
and drop, clocks, the constraint checks and levels had not ended. They last
passed on the layout before the final repair round, on the same grid (run
top-ir-1 for the drop: 1.28% on VDD and 1.33% on VSS, 636.7 mW), and were
not judged again on the final layout.

=============================  ==================================================
Figure                         Value
=============================  ==================================================
Setup slack, func              +35.8 ps (SS), +154.6 ps (TT)
Hold slack, func               +28.1 ps (SS), +7.8 ps (FF)
Checks passed                  lock, design, bench, coverage, size, equiv, rtl,
                               structure, crossings, placement, antenna (no
                               rules), parasitics, electrical, corners, slack,
                               power, grid, LVS, macros, routing
Mutants                        29 of 30, 20 of 20 in control logic (top-mutants-1)
=============================  ==================================================

Every check above failed only on its pending row, which no longer covered a
failure, and those rows were removed. The hold at FF is tight, because the
5% derates act on about 520 ps of clock latency at the port registers.

4 Not run
=========

The top's DRC was not run to its end. Sign-off splits the top into 873
windows, and an earlier whole run had judged 19 of them in 16 minutes, so
a whole run needs about 3 to 4 hours on this machine. Until one is made,
the top has no whole sign-off run, its figures are not recorded, and the
design is not signed off. An earlier whole run of the top was stopped by
the machine's memory limit while other runs shared it.

Record top-signoff-5 has since run the whole sign-off of both levels on
this layout, rebuilt byte for byte from the committed sources: the top's
DRC passed in the windows that sign-off draws, and the top reads SIGNOFF
PASS (run top-signoff-5).

5 Cells by class
================

The top's layout holds 55,577 cells of its own, against the
specification's estimate of about 14,000 for its logic. Run cells-1
(``make cell-classes``, commit 652c706, on the routed top of this record,
``final.def`` sha256 e520b5c2…) sorts them as below, from the routed DEF
and the synthesized netlist.

==================================  ======  ==========================================
Class                               Cells   What
==================================  ======  ==========================================
Synthesized logic                   10,873  the top's logic, 5,352 of it flops
Repeaters (slew, length, load)      23,100  design repair on long and loaded nets
Hold buffers                        13,815  hold repair at SS and FF
Setup repair buffers                 7,505  setup repair
Clock buffers                          241  the top's clock trees
Port buffers                            20  buffers at ports that meet logic directly
Gates remapped by setup repair          23  logic rebuilt by setup repair
Own cells                           55,577  the sum of the rows above
Taps                                42,181  well taps, not counted as own cells
Fill                                18,218  fill, not counted as own cells
Hardened blocks                          8  the slices
==================================  ======  ==========================================

Synthesis gave 10,906 cells, of which 10,873 stand as placed; repair
resized, remapped or removed the others. The estimate of 14,000 was for
the logic alone. The rest is repair: 23,100 repeaters that design repair
put on long and heavily loaded nets, the spine buses among them, 13,815
hold buffers and 7,505 setup buffers. Which of the repeaters stand on the
spine buses was not counted.
