..
   ------------------------------------------------------------------
   slice-place-3.rst  slice and top placement at three lanes
   ------------------------------------------------------------------

=================================================
Run slice-place-3: slice and top at three lanes
=================================================

1 Cause
=======

``LANES`` went from 2 to 3 (run lanes-count), so the slice grew by a lane
and the top by eight. The flow was changed to take every scan chain count
and index from the RTL header or the netlist's scan ports, and the whole
flow was rerun at both levels from synthesis to detailed placement.

2 Findings and fixes
====================

The first three-lane run (slice-place-2) placed at +9.9 ps, but the
floorplan check failed on its scan chains. Nine chains on ``clk`` held
702 to 704 flops each against the limit of 700, which leaves no place for
the second revision's flops.

.. code-block:: text

   check_floorplan: chain 0 holds 702 flops, over 700
   check_floorplan: FAIL, 9 findings

The slice was given eleven chains (ten on ``clk``, one on ``ring_clk``),
commit 041637c, and the check passed.

The top's first repair round added about 17,500 repeaters along the spine.
Restricting that round to BUFx6f and larger buffers raised the top's worst
slack from +2.5 ps to +51.9 ps at the same area. The repeater count is
still far above the plan's estimate of the top.

3 Figures
=========

The figures below are from the rerun at commit 7b18faf, which also reads
residency only on a tag miss. Clocks are ideal and wires estimated.

=========================  ===============================  ==========================
Figure                     Slice                            Top
=========================  ===============================  ==========================
Cells after synthesis      25,661 (6,375 registers)         10,914 (5,352 registers)
Cells placed               28,088, 3,798 taps, 9 macros     35,527 own, 13,808 taps
Outline                    core 212.87 x 142.02 um          die 888.62 x 487.62 um
Utilization                51.9% start, 54% placed          60%
Worst setup slack (SS)     +2.9 ps                          +2.2 ps
Total negative slack       0                                0
Worst hold slack           not judged (no tree)             +24.9 ps (ideal clocks)
Scan chains                10 of 632 to 634, 1 of 53        8 of about 656, 1 of 109
SLVT share (placed)        4.0%                             4.2%
=========================  ===============================  ==========================

The slice's worst path is the Q3 read-word select into
``q4_read_bound``, whose select bit fans out to about 110 loads. The
top's worst path runs from the west port register along the spine to
slice 4's ``query_func[0]``, which the slice needs by 628 ps because the
lane picks the range bucket by the test select as it accepts a query.
In run top-place-3a (commit 4ef2d79, ten slice chains) the top had
+51.9 ps against the slice views of that time.
Not run: clock tree, routing, extraction, hold repair.

4 Early sign-off excerpts
=========================

The early constraint checks of the landing test on a clean checkout
(run ci-clean-1, commit e94a839, the same RTL as 7b18faf) printed these
lines for the placed slice and the synthesized top.

.. code-block:: text

   hiz_slice, placed.def
   PASS  placement    2 of 2 items passed, 6 s
   PASS  exceptions   3 of 3 items passed, 97 s
   PASS  constrained  19 of 19 items passed, 97 s
   PASS  sdc          21 of 21 items passed, 98 s

   quincy_hiz, synth.v
   PASS  exceptions   3 of 3 items passed, 52 s
   PASS  constrained  19 of 19 items passed, 53 s
   PASS  sdc          21 of 21 items passed, 56 s
