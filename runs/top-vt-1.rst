..
   ------------------------------------------------------------------
   top-vt-1.rst  the top's SLVT cells made LVT on the routed layout
   ------------------------------------------------------------------

===================================================================
Run top-vt-1: the top's SLVT share, from 38.0% to 7.0% of its cells
===================================================================

1 Cause
=======

The target checks of run top-signoff-6 failed on the top's SLVT share:
19,620 of its 51,672 cells (38.0%) against at most 28%. The top's cells of
run top-fp-16 were counted by threshold and by the name that the repair
gave each cell, stage by stage:

==================  ========  ========  ========  ============================
Database            LVT       RVT       SLVT      SLVT cells named load_slew*
==================  ========  ========  ========  ============================
global placement    12,430    14,732    442       370
clock tree          8,761     17,523    8,993     7,376
global route        11,046    21,006    19,620    17,542
final               11,046    21,006    19,620    17,542
==================  ========  ========  ========  ============================

Nearly all SLVT cells are the buffers that design repair put on the spine
buses, made SLVT afterwards by setup repair: at the clock tree stage it
read -56.0 ps, changed 6,303 cells to another threshold and ended at
+60.3 ps; at global route it read -82.8 ps, changed 5,507 and ended at
+43.6 ps, where the margin asked for 0 ps. The routed, extracted layout
then read +43.16 ps, and sign-off +41.3 ps. The slack that the repair
kept in hand is what the SLVT cells buy.

2 Tries
=======

All ran on the databases of run top-fp-16 (commit bc55af5's scripts),
with 4 threads.

- The layout tool's own power recovery after setup repair at global route,
  with and without down-sizing: it made no change and took its repair
  back as saving no area. Not used.
- The swap of section 3 at global route, after setup repair, with a margin
  of 15 ps: 13,606 of 19,620 SLVT cells became LVT and the worst setup
  slack read +15.00 ps. After the hold repair, the scan enable sizing and
  the incremental global route, which moved nets around its congestion,
  the stage ended at -39.72 ps. The global route's estimate is no base for
  a swap whose paths sit at the margin. Not used.
- The swap on the routed database with the extracted wires, at margins of
  20, 30 and 35 ps: 17,403, 16,484 and 15,994 cells made LVT, 2,217, 3,136
  and 3,626 left, and worst setup +20.02, +30.01 and +35.01 ps.

3 Fix
=====

A stage between detailed routing and the final stage
(``flow/top/vt_recover.tcl``, commit a515f2f) takes the SLVT cells in
order of setup slack at their output, most first. Each becomes the LVT
cell of the same function and size, which has the same footprint and
pins, so placement and routing do not change. The swap stands only if the
worst setup slack through the cell, timed again at once, is still at
least the margin, and is undone otherwise. The margin is 35 ps
(``TOP_VT_MARGIN``), the setup slack with which release 1.0's top was
signed off (+35.8 ps, run ms-1).

On the routed layout of run top-fp-16:

==============================  ===============  ===============
Figure                          Before           After
==============================  ===============  ===============
LVT / RVT / SLVT cells          11,046 / 21,006  27,040 / 21,006
                                / 19,620         / 3,626
SLVT share, target check        38.0%, FAIL      7.0%, PASS
Worst setup, SS, extracted      +43.16 ps        +35.01 ps
Worst hold, FF, extracted       +8.66 ps         +8.58 ps
Slew and load violators         0                0
==============================  ===============  ===============

Of the 3,626 SLVT cells left, 3,530 are buffers, 3,515 of them named by
design repair. Many endpoints now lie within a few picoseconds of the
margin: the 17 worst read +35.01 to +35.06 ps, on slice query and update
inputs and on one result register. The stage took under a minute. The
top's ``final.def`` now has sha256 ff83a857…; the slice's is unchanged
(44f050b8…).

These are the flow's own figures on its extraction, which read the worst
setup slack of run top-fp-16 1.9 ps above sign-off (+43.16 against
+41.3 ps). The whole sign-off of the new layout is that of the release
run from a clean checkout, not of this run (run ms-2), and it read setup
at SS +4.5 ps, not about +33 ps as that 1.9 ps led to expect. Its worst
path runs from ``update_min_q[695]`` through 13 buffers and an inverter to
``update_min[23]`` of slice 7, where the flow's extraction reads +35.6 ps:
sign-off's extraction gives each long segment 3 to 9% more load
capacitance, 31 ps over the path, and the clock arrivals at both ends move
by about the same amount. Before the swap the worst path was one that the
two extractions read alike, and the bus paths, which the swap brought to
the margin, had slack in hand. A margin of 65 ps would keep 7,500 SLVT
cells (14.5%) on this layout; that was counted with the stage alone and
not signed off.
