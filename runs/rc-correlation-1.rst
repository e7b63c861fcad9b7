..
   ------------------------------------------------------------------
   rc-correlation-1.rst  the layout flow's parasitics against sign-off's
   ------------------------------------------------------------------

========================================================================
Run rc-correlation-1: the top's wires as the flow and sign-off read them
========================================================================

1 Question
==========

Release 1.1's VT stage kept 35 ps of setup slack at SS on the layout flow's
own extraction of the routed top, and sign-off then read the top at +4.5 ps
(run ms-2, pending row ``vt_margin``). This record compares the flow's
estimate and extraction with sign-off's on that layout, finds why they
differ, and gives the change that makes the flow read the routed top as
sign-off does.

Layout: the routed top of release 1.1 (``final.def`` sha256 ``ff83a857...``,
run ms-2). Sign-off's extraction: ``parasitics/SS.spef`` of the release run
of release 1.1 (record release-2); its TT and FF files are byte-identical to
it, so the figures below hold for every corner. The flow's extraction:
``extract_parasitics`` with the kit's rules on the routed database, written
as SPEF. The flow's estimate: ``estimate_parasitics -global_routing`` on the
global-route database of the same run, written as SPEF.

2 The worst path, stage by stage
================================

The path of run ms-2, port register ``update_min_q[695]`` through 13 buffers
and an inverter to slice 7's ``update_min[23]``, was timed in one session of
the layout tool with the flow's constraints and corners, first on the flow's
extraction, then on sign-off's SPEF read in its place. The wire delay into
each buffer of the path, in ps at SS:

=============================  ======================  =====================  ==========================
Into                           Flow's extraction       Sign-off's extraction  Global-route estimate (1)
=============================  ======================  =====================  ==========================
``load_slew8426`` (BUFx3)      12.9                    18.0                   17.7
``load_slew43836``             10.0                    13.4                   13.2
``load_slew8427``              3.2                     4.2                    5.0
``load_slew39518``             3.7                     5.9                    6.9
``load_slew8428``              9.0                     14.0                   14.4
``load_slew41061``             2.1                     2.5                    5.7
``load_slew8429``              8.9                     11.8                   14.7
``load_slew41968``             2.0                     3.0                    3.0
``load_slew8430``              10.4                    15.4                   12.7
``load_slew42732``             2.0                     2.7                    2.2
``load_slew42291``             12.0                    16.1                   12.1
``_11994_`` (INVx3)            1.8                     1.9                    1.9
Sum                            78.0                    108.9                  109.5
Clock at the launch register   552.5                   588.1                  616.3
Clock at slice 7's clock pin   319.9                   353.2                  367.9
Setup slack                    +35.6                   +4.3                   -48.9
=============================  ======================  =====================  ==========================

(1) The estimate read on the final database, whose cells are those of the
routed layout; its clock wires read slower, which makes its slack the
lowest.

The same timer reads +4.3 ps on sign-off's SPEF, where sign-off read
+4.5 ps: the 31 ps come from the extraction, not from the timer. The
capacitance of each stage differs by 3 to 9%, but the wire delays by 30 to
60%.

3 Net by net and layer by layer
===============================

The three extractions were compared net by net over all 57,535 nets of the
top by ``scripts/parasitics_compare.py`` (``make parasitics-compare``),
which read the routed DEF for each net's wire per layer and its vias. The
tables below are excerpts of its output; medians of each net's ratio to
sign-off's value, with the 10th and 90th percentiles.

Totals by net length (short under 10 um of routed wire, medium 10 to 100 um,
long 100 um and more):

======  =====  =========================  =========================  ====================================
Class   Nets   Total C, flow / sign-off   Total R, flow / sign-off   Elmore to farthest load, flow /
                                                                     sign-off
======  =====  =========================  =========================  ====================================
short   13936  1.265 (1.094 to 1.562)     0.975 (0.968 to 0.984)     1.127 (0.919 to 1.599)
medium  38590  1.034 (0.961 to 1.107)     0.993 (0.987 to 0.996)     0.841 (0.654 to 0.983)
long    5009   1.020 (0.952 to 1.102)     0.995 (0.989 to 0.998)     0.868 (0.679 to 0.986)
======  =====  =========================  =========================  ====================================

Per um, on nets with at least 90% of their wire on one layer and at least
20 um long (pin stubs and vias included):

=====  ====  ======================  ========================  ======================  ========================
Layer  Nets  R sign-off (ohm/um)     R flow / estimate ratio   C sign-off (fF/um)      C flow / estimate ratio
=====  ====  ======================  ========================  ======================  ========================
M4     7622  20.95                   0.996 / 1.071             0.191                   1.081 / 1.278
M5     233   21.92                   0.995 / 1.034             0.132                   1.076 / 1.059
M6     3945  14.95                   0.994 / 1.411             0.225                   0.952 / 1.052
M7     113   14.29                   0.995 / 1.157             0.137                   0.991 / 1.056
=====  ====  ======================  ========================  ======================  ========================

Coupling: sign-off's extraction keeps every coupling of 0.1 fF or more as a
coupling; the flow's keeps most of them too (ratio 0.895 on long nets), but
has none on 11,223 of 13,936 short nets, which it grounds. Vias: sign-off
gives one via the kit's resistance per cut (17.2 ohm on V1 to V3, 11.8 on V4
and V5, 8.2 on V6), and so does the flow, which reads the same values from
the platform's RC settings; sign-off merges most vias with the wire beside
them, so only 7 to 17% of them show as a resistor of their own.

4 Cause
=======

Total resistance and capacitance agree within a few per cent; where they sit
does not. Sign-off's extraction keeps each straight segment between two
junctions as one resistor, splits the segment's ground capacitance onto its
two end nodes, and hangs all of its coupling capacitance on one node, the
load-side end of that resistor (true for 100% of its couplings). The flow's
extraction cuts a long wire into pieces of a few um and spreads ground and
coupling capacitance along them. On a long bus segment, whose capacitance is
half or more coupling, sign-off's model puts that half behind the whole
segment's resistance, where the flow's puts it, on average, behind half of
it. On the 5,009 long nets, sign-off's Elmore delays to the farthest load add
up to 123,031 ps and the flow's to 18,577 ps less; moving half of each of
sign-off's couplings back along its resistor lowers sign-off's sum by
20,443 ps, 110% of the difference. Of the ten long nets with the largest
ratio, nine are 104 to 115 um on M6, each read 1.88 to 2.02 times slower by
sign-off.

The global-route estimate reads the path's wires as sign-off does (109.5
against 108.9 ps), but on long M6 wires its resistance is 1.41 times
sign-off's: it reads the long M6 runs of a band plan slow (record
top-fp-bands).

5 Settings tried on the flow's extraction
=========================================

All timed the path of section 2 on the routed database of run ms-2.

==================================================  =========================
Setting of the flow's extraction                    Path's setup slack (ps)
==================================================  =========================
as released (for timing, the kit's rules)           +35.6
resistor limit 50 ohm                               +35.6
resistor limit 1 Mohm                               +26.9
coupling threshold 0.1 fF                           +35.6
the kit's via resistances set on the cut layers     +35.6
three older versions of its engine                  +21.2
its legacy engine                                   +35.6
forecast of a sign-off with crosstalk, its default  -360.3
that forecast without coupling or data factor       +35.6
the same with blocks' covers as grounded metal      +35.5
that forecast for sign-off by tables alone          +35.5
OpenROAD's extractor with the kit's rules (2)       +4.3
==================================================  =========================

(2) Written by ``flow/top/extract.tcl`` from the routed DEF; the SPEF it wrote
is identical to sign-off's apart from its header lines.

The forecasts model a sign-off with crosstalk, or by tables alone, which
this one is not. None of the flow's own settings moved the long segments' delay to
sign-off's.

6 Change
========

From commit 7e7821e the top's stages after detailed routing (the VT stage, the
hold repair on the routed layout and the final stage) time the routed layout
on one SPEF written by ``flow/top/extract.tcl``, OpenROAD's extractor with the
kit's rules and via resistances, which is the model that sign-off reads; the
stages before routing keep their estimates. Before and after, on the routed
top of run ms-2:

=============================  =======================  =======================
Reading of the worst path      Before (flow's own)      After (``extract.tcl``)
=============================  =======================  =======================
Flow's setup slack at SS       +35.6 ps                 +4.3 ps
Sign-off's setup slack at SS   +4.5 ps                  +4.5 ps
Difference                     31.1 ps                  0.2 ps
=============================  =======================  =======================

The slice's stages do not share these settings, and the slice is unchanged.
Its own disagreement, measured on release 1.1's slice (``final.def``
``44f050b8...``): its final stage reads +20.8 ps setup at SS and +2.9 ps
hold on the flow's extraction, where sign-off read +25.3 ps and +2.6 ps
(record release-2); its paths are short, and the flow reads them 4.5 ps
slower on setup and 0.3 ps looser on hold.
