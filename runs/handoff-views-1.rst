..
   ------------------------------------------------------------------
   handoff-views-1.rst  hand-off views on sign-off's extraction
   ------------------------------------------------------------------

=======================================================================
Run handoff-views-1: the hand-off SPEF and timing models of both levels
=======================================================================

1 Question
==========

The integration notes tell the chip team that its flat timing can read each
level's netlist with that level's hand-off extraction. Up to commit 7f4002e
the top's hand-off SPEF was written by the views stage with the layout
tool's own extraction, the slice's by the slice's final stage with the same
kind of extraction, and every hand-off timing model was built on those
SPEFs, while sign-off and the flat timing check read sign-off's
extraction. This record compares the hand-off views before and after they
were moved to the extraction that sign-off reads (commit 3929aad), on the
layouts of run ms-3, and gives the equivalence proofs of the slice without
the setting that let the reference's unknown values match anything (commit
33cbbc6).

Layouts: the routed slice (``final.def`` sha256 ``44f050b8...``), the
second revision's ECO'd slice (``4fb011e8...``) and the routed top
(``e1e0ad43...``), built by run ms-3 from a clean clone of commit c2d91e7
and byte-identical to the layouts of the main build used for the sessions
below. Sign-off's extraction: ``parasitics/SS.spef`` of each level's
sign-off run in run ms-3; its TT and FF files are byte-identical to it.

The hand-off SPEFs before the change were written again on the same final
databases by the scripts of commit 7f4002e: the slice's is the final
stage's own ``final.spef``, which the flow still writes for its own use,
and the top's is the views stage of that commit (``VIEW=spef`` of
``flow/top/top_views.tcl``), kept outside the build.

2 The SPEFs
===========

Each hand-off SPEF is now its level's final DEF extracted by OpenROAD's
extractor with the kit's rules (``flow/extract.tcl``). Set against the
parasitics file of the same level's sign-off run with the ``*DATE`` line
left out:

====================================  ==========================================
Hand-off SPEF                         Against sign-off's SS, TT and FF files
====================================  ==========================================
slice, first revision                 identical
slice, second revision                identical (SS)
top, first revision                   identical
top, second revision                  identical to the first revision's top
====================================  ==========================================

The slice's SPEF leaves out 219 drivers of the netlist, all without a load:
the 112 unread input ports that the slice's sign-off configuration lists
and 107 unused adder outputs (``CON`` pins); the final stage's own SPEF
leaves out 107 drivers, which were not listed one by one. The top's SPEF covers every
driver.

3 Each level in one timer
=========================

Each level's routed netlist was timed in mode ``func`` with its own
constraints and propagated clocks, one session a SPEF and corner, by ``make
view-timing`` (``scripts/view_timing.tcl``, ``scripts/slack_compare.py``);
the top reads the slice's hand-off timing models of the same corner. Worst
slack, in ps, setup at SS and hold at FF:

==========================================  ==========  ==========
Level and SPEF                              Setup SS    Hold FF
==========================================  ==========  ==========
top, sign-off's extraction                  +29.61      +10.06
top, hand-off SPEF after the change         +29.61      +10.06
top, hand-off SPEF before (views stage)     +18.21      +10.24
slice, sign-off's extraction                +20.09      +0.52
slice, hand-off SPEF after the change       +20.09      +0.52
slice, hand-off SPEF before (final stage)   +19.33      +0.21
==========================================  ==========  ==========

The slice's figures are on the slice's own constraints, whose port budgets
are tighter than the ones its sign-off configuration sets (sign-off reads
+25.3 ps and +2.6 ps).

Every endpoint with a path, the SPEF named against sign-off's extraction
(positive: more slack on the SPEF named than on sign-off's):

=================================  =========  ================================================  ================
Level, SPEF, check                 Endpoints  Range of differences (ps), at                     Over 1 ps
=================================  =========  ================================================  ================
top, after, setup SS               15,488     0.00                                              0
top, after, hold FF                15,680     0.00                                              0
top, before, setup SS              15,488     -26.01 (slice 2 ``ring_in_addr[0]``) to +53.69    12,740
                                              (slice 0 ``update_page[3]``)
top, before, hold FF               15,680     -35.34 (slice 4 ``query_dzdx[17]``) to +15.24     9,523
                                              (slice 2 ``ring_in_addr[0]``)
slice, after, setup SS             14,035     0.00                                              0
slice, after, hold FF              14,033     0.00                                              0
slice, before, setup SS            14,035     -20.04 (lane 0 ``q3_valid_column[11]``) to        9,511
                                              +7.05 (``ring_out_addr[3]``)
slice, before, hold FF             14,033     -3.34 to +6.28 (SRAM data inputs)                 2,560
=================================  =========  ================================================  ================

The worst setup paths of the top on sign-off's extraction run from the
query port registers to slice 4's ``query_z0[1]`` (+29.61) and
``query_dzdy[14]`` (+29.95); on the views stage's extraction the worst runs
from ``update_min_q[706]`` to slice 7's ``update_min[34]`` (+18.21). The old
hand-off SPEF thus read a path of the top into a slice up to 54 ps faster
and others up to 26 ps slower than sign-off, and input hold at the slice pins
up to 35 ps short: a chip that timed the unit with it would have read the
paths into the slices wrongly by more than the top's setup margin.

4 The timing models
===================

``make liberty-compare`` (``scripts/liberty_compare.py``) set each hand-off
model against the model of the same corner before the change, table by
table (2,988 tables in the slice's model, 23,114 in the top's; pins and
tables the same in each pair). Largest difference of one table entry, in
ps:

==============================================  ========  ========  ========
Model                                           SS        TT        FF
==============================================  ========  ========  ========
slice, after against before, any arc            7.17      8.25      7.99
top, after against before, any arc              69.03     63.12     62.27
top, after against before, ``clk`` setup        39.71     32.36     27.08
top, after against before, ``clk`` tree path    30.74     29.92     27.57
==============================================  ========  ========  ========

The top's largest differences are in the scan and ring arcs and in the
clock-tree paths, which carry the insertion delay of the top's own tree:
on sign-off's extraction the tree's long M5 wires read slower (record
rc-correlation-1).

The second revision's slice models against the first revision's, both on
sign-off's extraction: same pins and 2,988 tables, largest entry
difference 2.59 ps (SS), 1.76 ps (TT) and 1.52 ps (FF), at the setup
constraint of ``update_valid``, and 7.509 um2 more area.

5 The slice's equivalence proofs
================================

The equivalence job no longer lets an unknown value of the reference stand
for any netlist value. Both proofs passed, exit 0, on the main build's
layouts and again in the clone of run ms-3 after that run: the placed
slice (``hiz_slice-equiv``) and the second revision's ECO'd slice
(``hiz_slice-revb-equiv``), each with the claim of the earlier proofs
(registers free, ``scan_en`` held at 0, both clocks named, glitches on
clocks and resets not looked for, the nine SRAMs compared at their pins).
No difference appeared, so nothing was mended.

6 What this does not cover
==========================

- The top's layout flow still times the slices on models built on the
  slice's final-stage extraction, on which the top's layout was closed;
  their entries differ from the hand-off models' by up to 8.3 ps. Sign-off
  of both tops reads the hand-off models and passes (run ms-3).
- The sessions above time mode ``func`` only; sign-off and the flat check
  time both modes.
- The timing models leave out the exceptions that name internal points, as
  the integration notes state. Crosstalk is judged at neither level.
