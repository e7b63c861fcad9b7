..
   ------------------------------------------------------------------
   hold-classes-1.rst  the top's hold buffers by the path they fix
   ------------------------------------------------------------------

==========================================================
Run hold-classes-1: the top's hold buffers by path and cause
==========================================================

1 Cause
=======

The routed top of release 1.0 holds 13,815 cells of hold repair, a quarter
of its own cells (run cells-1, record top-route-1). The plan balances the
top's clock tree to the slices' insertion delay, and run flat-3 put the
slices' registers about 9 ps before the top's at FF, so the hold buffers
were thought to follow from that balance, or from the 5% derates on the
clock tree at the port inputs.

2 Check
=======

``make hold-classes`` reads the top's routed DEF with the slice abstract and
its FF timing view, and sorts every hold buffer by the path that it fixes.
A hold buffer is a cell that hold repair inserted (``hold<N>``), and any
other cell of the kit's hold cells (HB*), which setup and design repair
also leave under their own names. A buffer's class is that of the start
and end of its chain: an input port, a slice output or a top register at
the start, and a top register's data or scan input, a slice input or an
output port at the end. Where a gate before the buffer joins starts of
several kinds, as the valid registers' reset and hold logic does, the
class is that of the worst hold path through it at FF, on placement
estimates. A buffer of any other name, or one that fits no class, stops
the count.

3 Result
========

Run hold-classes-1 ran the check at commit 8dc1d09 on the routed top of
release 1.0 (``final.def`` sha256 ``e520b5c2...``). The classes are listed
below. Of the hold-repair cells, 50 took their class from their worst path.

==  =============================================  ===========  ============  ======
#   Path class                                     Hold repair  Other repair  Total
==  =============================================  ===========  ============  ======
1   input port to top register                          13,684           166  13,850
2   slice output to top register                             7             0       7
3   top register to slice input                              0             0       0
4   top register to top register, data input                 0             0       0
4   top register to top register, scan input               124             0     124
5   any other start and end                                  0             0       0
\   All                                                 13,815           166  13,981
==  =============================================  ===========  ============  ======

Classes 2 and 3, the only ones that the balance between the top's tree
and the slices' insertion delay acts on, hold 7 buffers. The other 99%
stand between the input ports and their registers.

4 Causes
========

The paths were read with sign-off's extraction of release 1.0 (run ms-1).

4.1 Input ports
---------------

The data of an input port counts from the top's register nearest the mean
clock arrival, early, and is caught at its port register, late. The timer
gives no reconvergence credit between the two clock paths, so the 5%
derates act on both whole latencies. The path from ``query_zmin[76]`` at
FF is below.

.. code-block:: text

   query_dzdx_q[226]$_DFF_P_/CLK (reference, early)      359.00
   query_zmin[76] to rebuffer19318/Y                        46.12   405.12
   hold30000, hold49302, hold51318 (HB4, HB1, HB1)          80.95   486.07
   query_zmin_q[76]$_DFF_P_/CLK (late)                   413.27
   clock uncertainty                                         8.00
   clock reconvergence pessimism                             0.00
   library hold time                                         6.58   427.85
   slack                                                            +58.22

Without derates the two clocks arrive at 377.9 and 393.6 ps, so 15.7 ps
of the 54.3 ps between them is skew, and 38.6 ps is derate. Over the
5,080 port registers behind a hold buffer, the figures are as below.

==================================================  ==============  ==============
Figure (ps)                                         FF              SS
==================================================  ==============  ==============
Port register late less reference early, mean       49.5            73.5
the same without clock derates, mean                11.2            15.9
derates' share, range                               37.6 to 38.9    56.7 to 58.3
Registers that need delay for 10 ps of slack        4,748           3,226
the same without clock derates                      617             225
Delay needed for 10 ps of slack, sum                115.9 ns        74.7 ns
the same without clock derates                      4.6 ns          1.6 ns
Delay of the hold buffers, mean                     63.3            136.2
Hold slack, mean (least)                            50.9 (7.8)      137.4 (42.9)
==================================================  ==============  ==============

The derates on the clock paths therefore drive class 1. The skew between
the port registers and the reference, 11 to 16 ps, would ask for delay at
617 registers (FF) where the derates ask for it at 4,748.

The hold buffers give about three times the delay that sign-off needs.
Removed one at a time, with every register kept at 10 ps of slack or more
at FF and SS by sign-off's extraction, 8,660 of the 13,850 buffers of
class 1 could go (an estimate, since their loads are not timed again).
The excess comes from the repairs themselves. The global-route stage
inserts 5,756 hold buffers when 43 registers lie under its margin of
10 ps at FF and none at SS: replayed from the clock-tree database, the
path above stood at +32.3 ps at FF and +99.1 ps at SS before that repair,
and received ``hold49302`` and ``hold51318``, which took it to +57.3 ps.
Without its option to pad only the ends that miss the margin, the repair
keeps slack in hand at ends that already meet it. The slice's stages
use that option (``repair_hold_missed``), the top's do not.

4.2 Slice outputs
-----------------

The seven buffers stand before ``query_ready_q`` (2), ``update_ready_q``
(4) and ``result_mask_q[6]``. At FF their paths read +46.8 to +56.2 ps
through the slice's view, which agrees with flat timing within 4 ps on
every such path (record flat-4). The slices' registers are clocked 5 to
7 ps before the top's mean (record flat-4), which takes that much from
these paths. By sign-off none of the seven is needed: they come from the
estimates of the clock-tree and global-route stages.

4.3 Scan chains
---------------

The 124 buffers sit on links of the top's scan chains from one register
to the next, which are the shortest paths in the top. Their ends hang on
different clock leaves: on ``query_valid_q[17]`` to ``query_z0_q[421]`` the
launch clock arrives at 362.8 ps (early) and the capture at 416.8 ps
(late), 23.0 ps apart after 31.0 ps of reconvergence credit. The cause is
the skew between the leaves of the top's tree and the derates below their
common point. By sign-off, 43 of the 124 could go.

5 Trial: hold repair on missed ends only
========================================

Run hold-missed-1 took the top of release 1.0 from its placed database
through the clock-tree, global-route, detailed-route and final stages
again, with both hold repairs changed to pad only the ends that miss the
margin of 10 ps (``repair_hold_missed``, as in the slice's stages). The
constraints, uncertainties, derates and margin stayed as they were. The
trial ran from copies of the two stage scripts outside the project, and
the sign-off command's timing groups judged the result. The figures are
listed below against release 1.0 (run ms-1).

===========================================  ============  ==============
Figure                                       Release 1.0   hold-missed-1
===========================================  ============  ==============
Hold buffers, class 1                        13,684        7,901
Hold buffers, class 2                        7             0
Hold buffers, class 4 (scan inputs)          124           80
Hold buffers, all                            13,815        7,981
Own cells of the top                         55,577        49,846
Setup slack at SS, func                      +35.8 ps      +27.9 ps
Hold slack at FF, func                       +7.8 ps       +5.6 ps
Hold slack at SS, func                       +28.1 ps      +28.1 ps
Sign-off timing groups                       PASS          PASS
===========================================  ============  ==============

At the clock-tree stage all 4,749 ends missed the margin, so that repair
inserted nearly as many buffers as before (7,267 against 7,272). The
global-route stage inserted 157 in place of 5,978. Both worst setup paths
run from a ``query_zmin`` port to its register, whose hold buffers also
stand in its setup path at SS.

6 Failing inputs
================

The check was seen to fail on two copies of the routed DEF outside the
project. In one, ``hold30000`` was renamed ``spare_cell_1``:

.. code-block:: text

   hold_classes: ERROR spare_cell_1 (HB4xp67_ASAP7_75t_R) is a hold cell under a name that no stage gives

In the other, the output of ``hold51318`` was left open:

.. code-block:: text

   hold_classes: ERROR hold30000 ends at hold51318/Y, which is no path end

7 Open
======

The class-1 requirement comes from the derates on the whole clock latency
at the reference and at each port register, which the constraints keep.
Two changes would cut it without touching them, and neither was made:

- Pad only the ends that miss the margin at both hold repairs of the top
  (section 5): 5,834 fewer hold buffers in run hold-missed-1, whose worst
  setup slack at SS is 7.9 ps lower, on another port input path. A layout
  rebuilt with it needs a whole sign-off run, not only the timing groups.
- Clock the input port registers earlier than the reference, by up to
  the derates' share (38 ps at FF, 58 ps at SS). Each picosecond earlier
  takes a picosecond of hold delay at FF, which costs about two at SS (an
  HB4 cell gives 54 ps at FF and 110 ps at SS), against one picosecond of
  setup on the input path: the worst setup path of the top already runs
  through the hold buffers of ``query_zmin[561]``. The paths from these
  registers to the slice inputs gain setup and lose as much hold, which
  reads +48.9 ps at FF (record flat-4). The tree builder balances every
  register alike, so this needs a branch of its own for these registers.

The balance between the top's tree and the slices' insertion delay moves
classes 2 and 3 only, 7 buffers, so it was not changed. Only 43 of the
124 scan buffers of class 4 would go by sign-off, and chains stitched in
the order of the tree's leaves would need fewer.
