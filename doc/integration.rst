..
   ------------------------------------------------------------------
   integration.rst  notes for placing quincy-hiz on the chip
   ------------------------------------------------------------------

=============================
quincy-hiz integration notes
=============================


1 Block
=======

``quincy_hiz`` is the hierarchical-Z culling unit of the rasterizer front end,
built in ASAP7 for a core clock of 1.1 GHz at SS, 0.63 V, 100 C. It is
delivered as one hard block that holds eight placed ``hiz_slice`` instances of
three query lanes each and the top's own logic. It routes on M1 to M7. Its
ports and their rules are given in the interface specification, and its design
in the specification.


2 Hand-off views
================

The views below are handed over. Each has a make target, and each level's
views come from its routed layout: the slice's ``final.def`` sha256
``44f050b8...`` and the top's ``e1e0ad43...``, on which both levels read
SIGNOFF PASS in both revisions (run ms-3). They are the first revision's
views; the second revision's are listed in section 10.

=========  ===================================================================  ==========================================
View       Contents                                                             Target
=========  ===================================================================  ==========================================
GDS        layout of the top with the slices merged in                          ``quincy_hiz-gds``
LEF        abstract of the top, every layer up to M7 closed, M7 supply pins     ``quincy_hiz-lef``
Liberty    timing model of the top at SS, TT and FF, one corner a session       ``quincy_hiz-lib``
Netlist    the top's netlist after routing, the slices as instances             ``quincy_hiz-netlist``
SPEF       the routed top's wires, extracted as sign-off extracts them          ``quincy_hiz-spef``
SDC        the top's constraints, modes ``func`` and ``shift``                  ``quincy_hiz-sdc``
LEF        abstract of the slice, with the reserved M6 bands open               ``hiz_slice-lef``
Liberty    timing model of the slice at SS, TT and FF, one corner a session     ``hiz_slice-lib``
Netlist    the slice's netlist after routing                                    ``hiz_slice-netlist``
SPEF       the routed slice's wires, extracted as sign-off extracts them        ``hiz_slice-spef``
SDC        the slice's constraints, modes ``func`` and ``shift``                ``hiz_slice-sdc``
=========  ===================================================================  ==========================================

Each level's SPEF is its final DEF extracted by OpenROAD's extractor with
the kit's rules, the extraction that sign-off reads: it is identical to the
parasitics file of that level's sign-off run but for its date line, and it
serves SS, TT and FF, as sign-off's does (record handoff-views-1). A net
that crosses a slice edge is cut at the slice pin in both levels' SPEFs.

The timing models are written from each level's constraints without their
driving cells, one corner a session, on that level's hand-off SPEF; the
top's read the slice's hand-off models of the same corner. They leave out
the exceptions that name internal points with ``-through`` or ``-to``, so
a few of their arcs may be tighter than the top's own timing. Register to
register timing inside the top and inside the slices is not in them: the
chip's flat timing can read the top and slice netlists with the hand-off
SPEF of each level, as the project's flat timing check does (``make
flat-timing``). A timer that keeps one network for each net times a net
cut at a slice pin with its pin loads alone, so the check joins the two
parts of each such net at the pin and reads them last (run flat-4). Read
flat, the constraints would take the mean clock arrival over the slices'
registers too, which are clocked about 6 ps before the top's. The check
counts the port delays from the top's own registers, as the top's layout
does, and judges every path, port paths included (runs flat-3 and flat-4).


3 Outline and pins
==================

The top is a rectangle with the slices in two rows of four about a central
spine that runs east to west. Its outline follows from the slice outline, as
the specification derives in sections 9.7 and 9.8. The figures of release
1.1 are listed below with those of release 1.0.

=========================  ====================  ====================
Figure                     Release 1.0           Release 1.1
=========================  ====================  ====================
Die                        888.192 x 487.62 um   888.192 x 442.80 um
Die area                   433,100 um2           393,291 um2
Slice die                  214.92 x 144.18 um    214.92 x 144.18 um
Spine                      193.86 um             149.04 um
Channels between slices    5.0 um                5.0 um
=========================  ====================  ====================

Every pin is on the west or the east edge, on M4 and M6, as listed below. The
rasterizer is expected to the west and the backend to the east.

=================================================  ==================================================
Ports                                              Edge
=================================================  ==================================================
``query_*``, ``result_*``, ``clk``, ``rst_n``      west, at the spine
``update_*``                                       east, at the spine
``ring_*``, ``ring_clk``, ``ring_rst_n``           west, above the spine, toward the northwest corner
``scan_en``, ``scan_in``, ``scan_out``             west, below the spine, toward the southwest corner
=================================================  ==================================================

At three lanes the top has 5,529 pins. The west edge at the spine holds 3,530
of them, the east edge 1,704, the northwest corner 100 and the southwest corner
195. The top's port registers stand in regions 100 um in from each edge.

3.1 Changes in release 1.1
--------------------------

Release 1.1 lowers the spine from 193.86 um to 149.04 um. The die keeps its
width and south edge, and its north edge comes down by 44.82 um. The slices,
their views and the top's logic and constraints are unchanged, and no port
was added, removed or renamed. For the chip this changes the following.

- Outline. The die is 442.80 um high in place of 487.62 um.
- Pins. The spine's pins span 146.9 to 295.9 um from the south edge, in
  place of 146.9 to 340.7 um. The west edge now takes a pin on every M4 and
  M6 track where release 1.0 took every second, so its 3,530 pins stand on
  69% of the tracks, between 152.3 and 292.9 um, with 5.40 um kept free at
  the spine's south end and 2.97 um at its north end for the scan and ring
  wires. The east edge keeps one pin on every second track. A pin may have
  changed layer between M4 and M6. The ring pins moved down with the north
  edge, to 436.3 to 441.7 um, and the scan pins did not move. Of the 5,529
  signal pins, 5,332 moved. ``doc/quincy_hiz_pins.csv`` lists every signal
  pin with its layer and position in both releases; it is generated by
  ``make top-pin-moves`` (``scripts/pin_moves.py``) from both routed DEFs.
- Straps. The top's M7 supply straps keep their width of 0.544 um and their
  pitch of 5.4 um for each net, and run the die's new height. The chip's M8
  straps must still cross them at a pitch of at most 10.8 um for each net,
  as section 9 states; the drop-analysis sources follow the new outline.
- Timing views. The top's Liberty and abstract are written again from the
  new layout (section 2). The port budgets are those of release 1.0.
- Cells. On the routed top, SLVT cells are made LVT wherever the setup
  slack through them stays at least 35 ps (specification, section 7.3):
  7.0% of the top's own cells are SLVT, where release 1.0's top had
  23.3%. The swaps keep every cell's footprint, so the top's leakage
  falls. A swapped cell's layout differs from the SLVT cell's only in its
  threshold layers.

3.2 Changes on main after release 1.1
-------------------------------------

The work toward release 1.2 keeps release 1.1's floorplan, outline, pins and
straps: a band plan that would have shrunk the die is not released
(specification, section 9.10). The top's layout changes inside the spine:

- Cells. Design repair takes no SLVT cell, and the VT stage and the last
  repair on the routed layout keep 30 ps of setup slack at SS on the
  extraction that sign-off reads (specification, section 7.3): 268 of the
  top's 51,098 own cells are SLVT, 0.5% (run top-margin-9).
- Timing views. The top's Liberty, abstract and SPEF are written again from
  that layout, and every SPEF and timing model of both levels now stands on
  the extraction that sign-off reads (section 2). The port budgets are
  release 1.0's.

4 Clocks and resets
===================

The two clocks are asynchronous to each other in both modes, as listed below.

============  =====  ======  ===================
Clock         Mode   Period  Use
============  =====  ======  ===================
``clk``       func   909 ps  core, 1.1 GHz
``clk``       shift  10 ns   scan shift, 100 MHz
``ring_clk``  both   10 ns   ring, 100 MHz
============  =====  ======  ===================

Both resets are active low and asynchronous at the top's ports. The top
synchronizes each on its own clock, so neither needs a phase to either clock.
Both clocks must run during either reset. Outside the resets, ``ring_clk`` may
stop while no packet is in the ring. The lengths below must be met at the
top's ports.

==============  =======================  ==========================================================
Reset           Minimum low              From an unknown state, such as power-up
==============  =======================  ==========================================================
``rst_n``       32 ``clk`` cycles        \-
``ring_rst_n``  6 ``ring_clk`` cycles    falls no later than ``rst_n`` rises
==============  =======================  ==========================================================

The minimum of ``ring_rst_n`` holds for a ``clk`` period up to 5/3 of the
``ring_clk`` period (specification, section Resets).

At power-up a wider overlap is recommended as a margin, ``rst_n`` low until
``ring_rst_n`` has been low for 5 ``ring_clk`` cycles and ``ring_rst_n`` low
until ``rst_n`` has been low for 8 ``clk`` cycles.

The top's ready and valid outputs fall 3 edges of their clock after the reset
port falls (one more inside the synchronizer's setup window). A transfer
presented in those first cycles may be accepted and is then lost, so the
rasterizer, the backend and the ring's sender must stop presenting transfers
before they assert a reset.

Either reset may also be asserted alone at any time. A core reset empties the
query and update traffic and the tags, and after it the slices fill their
residency memories with zeros for 256 cycles. ``query_ready`` and
``update_ready`` stay low until then. A ring reset loses the packets in the
ring and leaves the core state as it was. The effects are given in the
specification, section Resets.


5 Port timing
=============

The top's port budgets, taken by the chip outside the block, are listed below.
They are counted from the top's register nearest the mean clock arrival over
the top's own registers, the slices' registers left out.

=============================  ============  ======
Ports                          Clock         Budget
=============================  ============  ======
``query_*``, ``result_*``      ``clk``       410 ps
``update_*``                   ``clk``       455 ps
``ring_in_*``, ``ring_out_*``  ``ring_clk``  4.0 ns
``scan_*`` (shift)             both          4.0 ns
=============================  ============  ======

Every input is taken in one register and every output driven from one.
``query_ready`` and ``update_ready`` are registers and do not depend on valid
in the same cycle. Results have no ready, and the receiver must take each
result in the cycle in which ``result_valid`` is high.


6 Senders
=========

The rasterizer and the backend must send each request on the ports of the slice
that owns its page, with the page's index within that slice. Query lane ``n``
of the top belongs to slice ``n / 3``, and update group ``k`` to slice ``k``.
Both senders must use the same mapping of screen pages to slices for each
surface. The unit carries no slice number and makes no check, so a request sent
on another slice's ports is taken as that slice's page with the same index. The
mapping is given in the interface specification, section Page ownership.


7 Scan
======

The top has 97 scan chains. Its own chains take indices 0 to 8, and chain ``c``
of slice ``s`` is at index ``9 + 11s + c``, for ``c`` from 0 to 10. Chains 8 and
``19 + 11s`` shift on ``ring_clk``, 9 chains in all, and the other 88 on
``clk``. Shift runs at
100 MHz on both clocks with ``scan_en`` high. A chain holds at most about 700
flops, so a full load takes about 7 us. ``scan_en`` must be low in mode
``func``, where it also holds every clock gate's test enable low.


8 Ring
======

The ring head sits at the northwest corner. The chip sends packets on
``ring_in_*`` and takes them on ``ring_out_*``, both on ``ring_clk`` with a
valid and ready rule. The ring runs at half rate, one packet every two
``ring_clk`` cycles at each port. Packets leave in the order in which they
entered. The packet format and the operations are given in the interface
specification, section Ring.


9 Power
=======

The top's supply pins are its M7 straps, 0.544 um wide, with one VDD and one
VSS strap in every 5.4 um. The chip must feed them from its own M8 straps
where those cross them, at a pitch of at most 10.8 um for each net: one VDD
and one VSS row in every 10.8 um, 5.4 um apart. The top's drop analysis
takes its sources at those crossings, VDD rows at 5.4 um above each
multiple of 10.8 um from the top's south edge and VSS rows on each
multiple from 10.8 um up (6,601 points on VDD and 6,480 on VSS on release
1.1's outline, 7,245 and 7,290 on release 1.0's, written by ``make
top-ir-sources``). At a
pitch of 21.6 um the top's drop read 2.62% on VDD, over its share (run
top-signoff-4).

The static IR drop limit is 3% of the supply on each rail, counted from the M8
crossings down to the cells. It is shared between the levels, because their
drops add, as listed below.

======  ======  =======================
Level   Share   At the nominal 0.7 V
======  ======  =======================
Top     2.25%   15.75 mV
Slice   0.75%   5.25 mV
Total   3%      21 mV
======  ======  =======================

The unit draws about 0.9 A (629 mW at 0.7 V, run ms-2). Its 72
SRAM macros are taken at 3.5 mW for each ``fakeram_256x128`` and 0.8 mW for
each ``fakeram7_256x32``, 230.4 mW in all.
Sign-off read 0.54% in the slice (run slice-signoff-2) and 1.92% on VDD and
1.92% on VSS in release 1.1's top (runs top-signoff-6 and ms-2; release 1.0's read
1.92% and 1.98%, run ms-1), with every slice counted at the 68.39 mW of its
own run. The lowest voltages lie
at the slices. The top's figure holds only while the chip's M8 straps keep
the pitch above.


10 Second revision
==================

Both revisions are delivered. The second (specification, section 13)
changes only the grant rule of each bank inside the slice: an update that
has waited four cycles at the head of the write buffer wins its bank over
every lane. It is applied as a scripted ECO on the routed slice (record
eco-revb-1), and the top's own netlist, placement and wires are the first
revision's.

What differs between the revisions, as seen from the chip:

- Pins: nothing. Both revisions have the same ports, pin shapes, outline,
  supply pins and reserved M6 bands; the second revision's slice abstract
  is the first's, and so is the top's.
- Function: the grant rule above. A query can lose its bank to an aged
  update for one cycle, which counts as a bank conflict; the latency
  figures and ordering rules of the interface specification hold for both.
- Timing views: the second revision's slice SPEF and Liberty are written
  from the ECO'd slice as the first revision's are (section 2). Its
  Liberty has the same pins and the same 2,988 tables as the first
  revision's; the largest difference of a table entry is 2.6 ps at SS, 1.8
  at TT and 1.5 at FF, and the cell area grows by 7.5 um2 (record
  handoff-views-1, ``make liberty-compare``). The second revision's top
  Liberty reads those slice views. Its top SPEF is the first revision's
  wires, extracted from the second revision's top DEF, and is identical to
  the first revision's.
- Supply straps, port budgets and the clock insertion delay at the top's
  ports: as for the first revision (sections 5 and 9), since the top's
  layout and the slice's outline, grid and clock tree do not change.

The second revision's views have targets of their own.

==========  ============================================================  ===============================
View        Contents                                                      Target
==========  ============================================================  ===============================
GDS         the top, with the second revision's slice merged in           ``quincy_hiz_revb-gds``
LEF         abstract of the top                                           ``quincy_hiz_revb-lef``
Liberty     timing model of the top at SS, TT and FF                      ``quincy_hiz_revb-lib``
Netlist     the top's netlist after routing (the first revision's)        ``quincy_hiz_revb-netlist``
SPEF        the routed top's wires (the first revision's)                 ``quincy_hiz_revb-spef``
SDC         the top's constraints                                         ``quincy_hiz_revb-sdc``
GDS         the ECO'd slice                                               ``hiz_slice_revb-gds``
LEF         abstract of the ECO'd slice, reserved M6 bands open           ``hiz_slice_revb-lef``
Liberty     timing model of the ECO'd slice at SS, TT and FF              ``hiz_slice_revb-lib``
Netlist     the ECO'd slice's netlist                                     ``hiz_slice_revb-netlist``
SPEF        the ECO'd slice's wires, extracted as sign-off extracts them  ``hiz_slice_revb-spef``
SDC         the slice's constraints                                       ``hiz_slice_revb-sdc``
==========  ============================================================  ===============================
