..
   ------------------------------------------------------------------
   top-fp.rst  top floorplans of release 1.1 judged at global route
   ------------------------------------------------------------------

=====================================================
Runs top-fp-1 to top-fp-16: the top's spine height
=====================================================

1 Cause
=======

The first revision's top is 888.192 x 487.62 um, 433,100 um2, and its spine of
193.86 um (39% of the die) holds only the top's own cells. Its height came
from the west end's 3,530 wires on half of the spine's M4 and M6 tracks, and
counted none of the slices' reserved M6 bands, 740 tracks of each slice that
the requirements keep for the top's buses. Release 1.1 aims at a die of at
most 380,000 um2, a spine of at most 134.08 um, by counting the bands.

Each floorplan below was built from the committed scripts with the routed
slice of release 1.0 (``final.def`` sha256 44f050b8…, unchanged), taken to
global route with the repairs of that stage, and read by ``make
top-groute-reads`` for the nets across each cut of the spine, the M6 wire in
the bands and a map of horizontal wire against the tracks there. Some were
taken on through detailed routing. The layout tool ran at four threads.

2 Runs
======

Setup is at SS and hold at FF after the repairs of the global-route stage.
"Over" counts gcell edges beyond the router's adjusted capacity (the router
reports free tracks on every one), "cut" the nets across the spine 60 um in
from the west edge, and "bands" the share of the bands' track length with
wire on it. The detailed route column gives the router's violations after
its first pass and where it ended.

=========  =========  ======================================  ======  =====  ======  =====  =====  ==========================
Run        Spine      Floorplan                               Setup   Hold   Over    Cut    Bands  Detailed route
=========  =========  ======================================  ======  =====  ======  =====  =====  ==========================
top-fp-1   133.38 um  75% of band tracks counted; 1,098       +30.2   +8.1   399     3,528  2.4%   195,785; 183,914 after 3
                      west pins on band tracks                                                     passes, stopped
top-fp-2   119.61 um  92% counted; 1,349 west pins in bands   -113.4  +9.4   776     3,394  2.7%   not run
top-fp-3   133.38 um  every west pin in the spine             -45.2   +10.0  89      3,746  0.4%   not run
top-fp-4   119.61 um  every west pin in the spine             -89.2   +9.2   1,413   3,556  0.4%   not run
top-fp-5   133.38 um  top-fp-3, clock nets held to M5-M7      -1.9    +10.1  1,740   3,749  0.3%   220,398; 164,710 after 2
                                                                                                   passes, stopped
top-fp-6   119.61 um  top-fp-4, clock nets held to M5-M7      -92.1   -4.7   856     3,578  0.3%   not run
top-fp-7   133.38 um  top-fp-5, spine's M4 and M6 at 60%      -175.6  +5.9   96,414  3,740  0.6%   not run
                      between the port regions
top-fp-8   149.04 um  no band counted, 65% of spine tracks    +42.8   +9.9   2,248   3,786  0.3%   114,421; 0 after 8 passes,
                                                                                                   +32.1 / +5.4 ps
top-fp-9   161.46 um  no band counted, 60% of spine tracks    +53.1   +10.0  2,100   3,802  0.5%   84,119; 0 after 7 passes,
                                                                                                   +55.4 / +3.2 ps
top-fp-11  133.38 um  top-fp-3 with the ring and scan ends    -34.0   +10.1  547     3,842  0.3%   247,319; 152,280 after 8
                      kept free                                                                    passes, stopped
top-fp-12  133.65 um  top-fp-11, band tracks counted as       -9.5    +10.0  539     3,838  0.4%   246,053; 92,896 after 15
                      whole pitches (730 a slice)                                                  passes, stopped
top-fp-13  149.04 um  top-fp-8 with the ring and scan ends    +38.3   +10.1  1,884   3,918  0.3%   80,662; 0 after 7 passes,
                      kept free                                                                    +52.7 / +9.6 ps
top-fp-14  149.04 um  top-fp-13, slew margin of 30% at        +40.8   +10.1  not     not    not    79,685; 0 after 6 passes,
                      global route                                           read    read   read   +41.9 / +9.7 ps
top-fp-15  149.04 um  top-fp-13, scan enable buffers with     +11.2   +9.7   331     3,921  0.3%   79,570; 0 after 7 passes,
                      more than 12 loads made x4                                                   +45.9 / +9.7 ps
top-fp-16  149.04 um  top-fp-15, hold repairs pad only the    +21.0   +4.2   157     3,916  0.3%   85,831; 0 after 30 passes,
                      ends under the margin                                                        +43.2 / +8.7 ps
=========  =========  ======================================  ======  =====  ======  =====  =====  ==========================

Run top-fp-10 was top-fp-11 with the clock nets held to M5 to M7 (global
route -3.6 ps, +10.0 ps), stopped when the hold was found to change nothing
in the routed clock. The maps of all other runs are in ``runs/images``
(``top-fp-N.png``): blue is empty, green half full, red full, for the
spine's M4 and M6 and the bands' M6; dark grey marks the slices.

.. image:: images/top-fp-16.png

3 Findings
==========

The router never used the bands. Under 3% of their length carried wire in
any run, and under 1% once no pin stood in them. The busiest cut lies 60 um
in from the west edge, between the pins and the west port registers, and
every wire there has both ends in the spine.

- Band pins (top-fp-1, top-fp-2). The router took about 1,000 of the band
  pins' wires down the 8.1 um west margin on M5 and M7 instead of along the
  bands. Detailed routing of top-fp-1 went from 195,785 to 183,914
  violations in three passes, most within 25 um of the west edge, and was
  stopped. In top-fp-2 the band inputs missed setup by 113 ps through four
  repeaters between the pin and its register.
- Lower spines (top-fp-4, top-fp-6). At 119.61 um the runs from the west
  port registers to the east columns missed setup by 89 to 92 ps through ten
  repeaters of 55 to 65 ps each, and the busiest cut filled 82% of the
  spine's tracks.
- Clock root. In the global route the clock's root net, from the west edge to
  the tree's first branch 146 um east, runs partly on M2, and the top's
  registers read up to 115 ps later there than after detailed routing
  (top-fp-3). Holding the clock nets to M5 and up (top-fp-5, top-fp-6,
  top-fp-10) improved the figures at global route but not the routed clock:
  the detailed router runs that net on M6 with or without the hold, as in
  the first revision. The hold was removed.
- Taking capacity from the spine (top-fp-7). With the spine's M4 and M6 at
  60% between the port regions the router put the buses on M2 and overflowed
  on 96,414 edges; the bands stayed empty.
- Detailed routing at 133.38 and 133.65 um (top-fp-5, top-fp-11,
  top-fp-12). It starts from about 220,000 to 250,000 violations, against
  28,938 in the first revision, and did not settle: top-fp-12 reached 16,056
  after nine passes and rose again to 92,896 after fifteen. Its violations
  stand on M6 and M4 in the middle of the spine, 200 to 500 um from the west
  edge, where the query buses of the east columns and the update buses of
  the west columns run side by side (run top-fp-12's router report, 17,509
  sampled markers, 12,124 of them on M6).
- At 149.04 um (top-fp-8, top-fp-13) the busiest cut fills 70 to 72% of the
  spine's tracks and detailed routing completes in seven or eight passes.
- Scan enable slew (top-fp-13 to top-fp-15). Sign-off's electrical check
  (``--only timing``) read 117 scan inputs of the west port registers at
  357 ps against 320 ps. Their driver, ``load_slew98``, was a BUFx8 on 64
  loads after the tree stage and a BUFx2 on 37 after the repairs at global
  route. A slew margin of 30% for those repairs made it 236 pins (top-fp-14).
  The global-route stage now makes every buffer of the scan enable tree with
  more than 12 loads at least x4, which took 19 buffers, and the electrical
  and slack checks pass (top-fp-15, 13 of 13 and 36 of 36 items).
- Hold buffers (top-fp-16). Record hold-classes-1 found that 99% of release
  1.0's hold buffers stand between input ports and their registers, set by
  the 5% derates on both clock paths, and that the repairs at the tree and
  global-route stages kept slack in hand at ends that already met the
  margin. With both repairs padding only the ends under the margin, the
  routed top holds 7,023 hold buffers against 7,736 (top-fp-15) and 13,815
  (release 1.0). Detailed routing then took 30 passes, its last 200 to 400
  violations at the scan and ring corners of the west edge.

4 Decision
==========

The spine is set at 149.04 um (552 rows): the buses take 65% of the spine's
M4 and M6 tracks at the west end's count of 3,530 wires, and no band is
counted. The die is 888.192 x 442.80 um, 393,291 um2, 9.2% below release 1.0
and 3.5% over the target of 380,000 um2. Three floorplans within the target
(top-fp-1, top-fp-11 and top-fp-12), each from a fix of the one before, did
not complete detailed routing, so the target is listed as missed with this
figure and its cause in ``signoff/pending`` (row ``top_area``).

The routed layout is run top-fp-16, at commit f742476. Its figures at the
end of the routing stage (the router's own extraction) are listed below with
those of release 1.0's routed top (record top-route-1, runs cells-1 and
flat-3).

==================================  ==============  ==============
Figure                              Release 1.0     top-fp-16
==================================  ==============  ==============
Die                                 433,100 um2     393,291 um2
Spine                               193.86 um       149.04 um
Setup at SS, routing stage          +34 ps          +43.2 ps
Hold at FF, routing stage           +2.3 ps         +8.7 ps
Detailed route, first pass          28,938          85,831
Own cells                           55,577          51,672
Repeaters                           23,100          33,250
Hold buffers                        13,815          7,023
Setup repair buffers                7,505           172
Cell area (taps and fill left out)  6,311 um2       5,911 um2
Spine rows                          874.69 x        874.69 x
                                    193.32 um       148.50 um
Cell utilization of the spine rows  3.7%            4.6%
==================================  ==============  ==============

Run hold-classes-2 (``make hold-classes`` on top-fp-16) sorts its 7,026
hold cells as 6,953 between input ports and their registers, 73 on scan
links and none after slice outputs, against 13,850, 124 and 7 in release
1.0 (record hold-classes-1).

Top-fp-13, before the scan enable fix, had the same cells as top-fp-15. Its worst setup
endpoint at the end of routing was ``g_slice[2].u_slice/query_dzdx[2]``
(+52.7 ps), a run from the west port registers to the third column, and its
worst hold endpoint ``update_max_q[576]`` at its scan input (+9.6 ps).
Sign-off's figures on top-fp-16 are in record top-signoff-6.

5 Not done
==========

No floorplan put the top's buses in the bands, so the M7 climbs and drops of
the plan (specification, section 9.8) were counted but never built. No
spine between 133.65 and 149.04 um was tried.
