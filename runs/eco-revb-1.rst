..
   ------------------------------------------------------------------
   eco-revb-1.rst  second revision applied to the routed slice
   ------------------------------------------------------------------

=============================================================
Run eco-revb-1: second revision as an ECO on the routed slice
=============================================================

1 Cause
=======

The second revision (specification, section 13) changes the grant rule
after netlist freeze: an update that has waited four cycles at the head of
the write buffer wins its bank over every lane. The frozen RTL, scripts and
database stay as they are. The RTL change is applied to a copy
(``make revb-rtl``), synthesized with the slice's own script into
``build/revb/hiz_slice/synth.v`` (``make revb-synth``, 26,672 cells, 6,378
registers), and brought into the routed slice by a script on the frozen
database ``build/hiz_slice/final.odb`` (``eco/revb_edit.tcl``). Detailed
routing, fill and the final outputs run through the flow's own stages.
Every layout stage of the ECO runs at 4 threads, not the flow's 8. The
run's files are in ``build/revb/hiz_slice``, and the sign-off runs are
named by their folders under ``build/signoff``.

2 Edit
======

The edit finds every object by query and changes nothing of the frozen
layout but connections. The cells it adds are listed below.

==========================  =====  ===============================================================
Cells                       Count  Function
==========================  =====  ===============================================================
Wait counter flops          3      ``u_update.head_wait[2:0]``, ``SDFH`` scan flops, names as synthesis gives them
Wait counter logic          11     any request, grant (the banks' write enables), count, synchronous reset
Lane request masks          39     one gate a lane request and load polarity, 24 inverted and 15 true
Aged bit buffers            4      ``head_wait[2]`` to the mask gates, west to east
Repair buffers              5      three from setup and two from hold repair, on new nets
Total                       62
==========================  =====  ===============================================================

Each lane request flop feeds its own hold path (its data gate), the next
flop's scan input and the crossbar. The script follows each flop's output
through its repeaters and sorts every load. The crossbar's loads move to a
mask gate, ``~masked = ~((~update_req | ~aged) & req)`` (``OAI21``) or its
complement (``OA21``), while the hold path and the scan input keep the raw
request. A repeater whose loads are all crossbar moves as a whole. The
grant of the update is taken at each bank's write enable, the net behind
the SRAM's ``we_in`` pin.

The new flops hang on ``clknet_leaf_48_clk``, the leaf of
``u_update.bank_req``, whose path to ``clk`` holds buffers only and no
clock gate. They join chain 3 after ``lane[2].u_lane.q3_valid``, the
nearest flop on that leaf, which takes the chain from 632 to 635 flops,
against 700 allowed. Their reset is taken from the reset port's buffer tree,
at the net of the same polarity nearest the update's requests.

The new cells are placed at the mean place of their connections and
legalized by ``detailed_placement`` with every frozen cell locked. Setup
and hold are then repaired to the flow's margins (5 ps and 6 ps) on the new
logic alone, with every frozen cell and net and the three new flops set
``dont_touch`` and the frozen cells locked. Fill is removed first and
placed again after detailed routing. The touched nets lose their wires and
are routed globally in incremental rounds, then by the flow's detailed
routing stage.

3 Findings and fixes
====================

The first form of the masks took the aged bit straight from
``head_wait[2]``, which then drove 41 pins (45 fF, 299 ps of slew at SS).
On the stage's global-route estimate, setup missed by 75.6 ps at SS (TNS
-2,260 ps, 40 endpoints of the lanes' stall logic and the update's
request). A second form put one ``update_first`` gate a bank beside the
lanes and masked each request with a two-input gate. That missed by 55.3
ps, because the update's request flop drives a long net and the extra gate
came on top. Neither form was committed, and their logs were overwritten.
The committed form passes the update's request through a single gate, with
the aged bit buffered four ways (run eco-revb-0, folder
``build/revb/first``, commit ac3aebf). It met setup by 4.0 ps on the
estimate and by 21.5 ps after extraction on the paths through the new
cells.

Setup repair on the new cells then moved a frozen inverter
(``lane[0].u_lane._05437_``, 0.32 um) while it placed a buffer, although
the cell was ``dont_touch`` and the repair was told to move no cell. The
frozen cells are now locked for the whole repair as well, and no frozen
cell moves. That round (commit a0a5fb5, 60 cells, runs revb-equiv-2 and
revb-timing-2) also gave the repair options that OpenROAD's
``repair_timing`` does not have, while the layout scripts keep to
OpenROAD's commands. The repair now uses OpenROAD's options alone and holds
the new flops as well, so that no register is copied or resized. Without
the option that leaves narrow hold ends alone, hold repair put two buffers
on new nets, and the ECO adds 62 cells.

Repair also resized 34 of the new cells, 32 of them to another threshold.
Of the 62 new cells, 27 are SLVT, 11 RVT and 24 LVT. The slice's SLVT share
goes from 8.9% to 9.0%.

A first call that wrote the second revision's views with the ECO's thread
count set through ``ROUTE_THREADS`` ran the frozen stages from the clock
tree to the final outputs again in the ECO's build folder, because that
setting is part of their sums. At 4 threads they wrote the same databases,
DEF, netlists and SPEF as at 8, byte for byte, and their sums were put
back. The views now take the thread count through ``THREADS``, which no
frozen stage's sum holds.

4 Figures
=========

4.1 Limits
----------

The specification's limits on the ECO and the figures of sign-off run revb-equiv
(``--only equiv,rtl,frozen,goals``) are listed below.

================================  ===========  ====================================
Limit                             Figure       Source
================================  ===========  ====================================
Cells added, at most 80           62           revb-equiv, goals
Cells moved, at most 300          0            revb-equiv, goals
Cells removed                     0            revb-equiv
Cells resized                     0            revb-equiv
Nets rerouted                     137          revb-equiv
No macro moved                    9 of 9 kept  revb-equiv, frozen placement; revb-check-macros
No pin moved                      0 changes    revb-equiv, frozen pins, pin_order, ports
Clock tree frozen                 0 changes    revb-equiv, frozen clock_tree, three flops excepted
New flops on an existing leaf     yes          eco-revb-1, log ``revb_edit.log``
New flops in an existing chain    chain 3      eco-revb-1; revb-scan-shift
================================  ===========  ====================================

Frozen ``placement`` already shows that no macro moved. The own check
``make revb-check-macros`` compares each macro's place and orientation in
the two DEFs too, for any later round in which resized cells must move.
It was seen to fail on a copy of the ECO'd DEF with bank 3 raised by one row
and on one with the residency RAM turned to ``N``.

4.2 Timing
----------

The flow's stage figures are listed below, setup at SS and hold at FF. The
global-route columns are estimates from the routing guides.

==============================  ==============  ==============  ===========
Stage, run                      Setup WNS       Hold WNS        Cells
==============================  ==============  ==============  ===========
frozen, final (slice-route-1)   +20.8 ps        +2.9 ps         30,973
frozen, global-route estimate   +11.7 ps        +6.1 ps         30,973
after the edits, estimate       +4.0 ps         +6.1 ps         31,030
after repair, estimate          +11.7 ps        +6.1 ps         31,035
final, extracted (eco-revb-1)   +20.8 ps        +2.9 ps         31,035
==============================  ==============  ==============  ===========

The paths through the new cells (``make revb-paths``, on the final
extraction) are listed below. The worst setup path of run eco-revb-1 runs
from the update's request ``u_update.bank_req[1]`` through its mask gate
and the crossbar to the lane's stall logic (``lane[0].u_lane.waiting[1]``),
and the worst hold path ends at bank 1's ``ce_in``.

=================  ================  ==============  ==============
Run                Setup at SS       Hold at FF      Hold at SS
=================  ================  ==============  ==============
eco-revb-0         +21.5 ps          +13.5 ps        +57.6 ps
eco-revb-1         +37.6 ps          +23.5 ps        +57.3 ps
=================  ================  ==============  ==============

The sign-off timing runs (``--only timing``) before and after the ECO are
listed below. Every check of the group passed in each run on the ECO'd
layouts. The worst paths are the same port paths as before the ECO.

=====================  ===============  ===============  ===============  ===============
Figure                 slice-signoff-2  revb-timing-1    revb-timing-2    revb-timing
=====================  ===============  ===============  ===============  ===============
Layout                 frozen           eco-revb-0       a0a5fb5          eco-revb-1
Cells added            \-               57               60               62
Setup at SS            +25.3 ps         +25.4 ps         +25.4 ps         +25.4 ps
Setup at TT            +96.3 ps         +96.1 ps         +96.1 ps         +96.5 ps
Setup at FF            +134.9 ps        +134.8 ps        +134.9 ps        +134.8 ps
Hold at FF             +2.6 ps          +2.5 ps          +2.6 ps          +2.5 ps
Hold at SS             +6.9 ps          +7.1 ps          +7.1 ps          +7.1 ps
Clock slew at TT       33.4 ps          33.4 ps          33.4 ps          33.4 ps
Port skew of clk, SS   7.1 ps           7.1 ps           7.1 ps           7.1 ps
Clock pins             6,384            6,387            6,387            6,387
Timing groups passed   whole run        8 of 8           8 of 8           8 of 8
=====================  ===============  ===============  ===============  ===============

The hold figure of +2.5 ps at FF is that of the port path
``update_max[40]`` to ``u_update.slot[4].data[56]``, which the ECO does
not touch. It differs by 0.1 ps between the layouts.

4.3 Equivalence
---------------

``make hiz_slice-revb-equiv`` proved the netlist of the ECO'd
``final.odb`` equal to the patched RTL (folder
``build/revb/hiz_slice/equiv``, about 20 s, exit 0). It was seen to fail
on a copy whose mask gate for lane 0, bank 3 read bank 4's update request
(exit 2, no relation found). Sign-off run revb-equiv passed equiv (6 of 6,
6,378 registers against ``synth.v``), rtl (6 of 6, all 6,378 registers
proved against the patched RTL, no random runs) and frozen (7 of 7). Runs
revb-equiv-1 and revb-equiv-2 passed the same three checks on the earlier
layouts.

4.4 Own checks
--------------

- revb-scan-shift (folder ``build/revb/dft/scan-slice``): all 11 chains
  shift, chain 3 with 635 flops and inverting, the others as before.
- revb-xreset (folder ``build/revb/dft/xreset``): no control output unknown
  after reset on the patched RTL and the final netlist, resets together and
  staggered.
- revb-check-targets (folder ``build/revb/checks/targets``, with the
  extraction of run revb-timing): SLVT share 9.0% (2,793 of 31,035 cells),
  starting utilization 52.0%, M6 bands 33.3% and 9.472 um, no signal wire in
  a band and no abstract shape in one, clock insertion 189.0 ps and skew
  13.5 ps at SS. The unit's figures wait for the second revision's top. The
  slice-only summary was seen to fail on a copy with one band figure failed
  and one corner's results missing.
- revb-slice-views (folder ``build/revb/slice``): abstract with the five M6
  bands open, and Liberty at SS, TT and FF, one corner a session. The
  abstract equals the first revision's, and the mean clock arrival is 175.8,
  130.6 and 105.4 ps, as before.

4.5 Repeat
----------

The ECO from the frozen database to the GDS took about 40 s. Run twice, it
wrote the same ``1_revb_edit.odb``, ``final.def`` (sha256 ``4fb011e8...``),
``final.v`` and ``final.spef``. Each earlier layout repeated in the same
way, and eco-revb-0 wrote the same DEF again when it was rebuilt from
commit ac3aebf into ``build/revb/first``. The GDS differs only in its
time stamps: ``strmcmp`` finds the two layouts equal.

5 Not run
=========

The benches on the second revision's RTL and netlists, and therefore the
goals on bench figures and the die area, which only a whole run measures
(run revb-equiv reports them as errors). The whole sign-off, with DRC, LVS,
drop and power. The second revision's top, flat timing across the levels
and the unit's target figures.
