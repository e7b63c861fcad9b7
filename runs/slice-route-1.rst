..
   ------------------------------------------------------------------
   slice-route-1.rst  slice clock tree, routing, GDS and sign-off
   ------------------------------------------------------------------

=========================================================
Run slice-route-1: slice from placement to SIGNOFF PASS
=========================================================

1 Cause
=======

The slice had reached detailed placement only (run slice-place-3). The
flow gained the stages from the clock tree to the GDS (commit 6ace69b),
and the slice was taken through them and through the whole sign-off. The
sign-off run, slice-signoff-1, read the layout of commit feec5d8, whose
GDS merge gives the same shapes as that of commit 6ace69b, with the
configuration of commit e160859.

2 Findings and fixes
====================

The first detailed route stopped with DRT-0073, no access point, on the
bank pins. The kit's M4 tracks lay half a pitch away from the pins of the
banks on the core's south edge, so none of the 2,211 SRAM pins had an
access point. The log of that attempt was not kept.

The floorplan now lays the M4 grid at the same pitch with the offset that
takes in the bank pins, found from the bank master, and the macro script
stops if any macro's M4 pins miss the tracks. The banks stay where the
floorplan check wants them.

Disconnecting the SRAMs' clock pins before the tree and hanging them on the
register tree afterwards was tried first. The east banks then lay 50 to 70
um from any leaf without a gate, were clocked 30 to 50 ps late, and the
register skew grew. The SRAMs were therefore left on the clock net during
the tree build. The tree builder gave each of them a leaf buffer on the
register tree, balanced with the registers, and the clock-tree script
stops if any SRAM clock is gated or lies more than 30 ps from the mean.
Only about 10 of the 2,440 hold buffers sit at SRAM pins.

Register-to-register paths are repaired for hold with a margin of 10 ps
and port paths with 6 ps, because timing across the levels reads hold
inside a block 4 to 6 ps worse than the block alone. The margin is set in
the global-route stage and leaves the constraints unchanged.

The first whole sign-off run failed only on pending rows, on 112 unread
inputs and on 77 unlisted crossings of the ring node. The unread inputs
are the low 8 bits of the query range and the update bounds, below the
bucket resolution. Both were entered in the sign-off configuration with
their reasons (commit e160859).

3 Figures
=========

The stage figures below are the router's own, at eight threads. The tree
to the GDS took 44 s, and a second run wrote the same files.

===================  =====  ===================  ============  ======  ============================================
Stage                Time   Setup WNS / TNS, SS  Hold WNS, FF  Cells   Notes
===================  =====  ===================  ============  ======  ============================================
placed               \-     +7.4 / 0 ps          \-            \-      ideal clocks
clock tree           14 s   +8.4 / 0 ps          +6.0 ps       30,023  skew 12 to 14 ps, SRAMs within 5 ps of the mean
shift-mode hold      3 s    \-                   +6.0 ps       30,029
global route         14 s   +11.7 / 0 ps         +6.1 ps       30,973  no overflow of real capacity
detailed route       11 s   \-                   \-            30,973  no router violations
final, extracted     15 s   +20.8 / 0 ps         +2.9 ps       30,973
===================  =====  ===================  ============  ======  ============================================

The sign-off figures of run slice-signoff-1 are listed below.

=========================  ===========================================
Figure                     slice-signoff-1
=========================  ===========================================
Setup slack                +25.3 ps (SS), +96.3 ps (TT), +134.9 ps (FF)
Hold slack                 +2.6 ps (FF, an input port path)
Clock skew, latency        13.5 ps, 189.0 ps at SS
Clock slew                 33.4 ps
Port skew                  7.1 ps
Static IR drop             0.54% (3.77 mV) against 0.75%
Power                      68.4 mW
DRC                        0 violations
LVS                        pass
Cells                      25,652 synthesized, 30,973 placed
Utilization                55.4% of the core
Wire                       373 mm
Mutants                    28 of 30, 17 of 20 in control logic
Coverage                   98.6% of lines, 98.5% of branches
=========================  ===========================================

The verdict lines of the run read as below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PASS hiz_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run recorded its main figures in ``runs/signoff.csv``. Paths that
touch the SRAMs rest on their typical-only timing views, so the slack
figures are estimates there. The SRAM cells of the GDS are empty, because
the kit has no layout for them.
