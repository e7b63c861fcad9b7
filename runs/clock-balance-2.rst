..
   ------------------------------------------------------------------
   clock-balance-2.rst  the target check's clock balance, corrected
   ------------------------------------------------------------------

============================================================
Run clock-balance-2: the target check's clock balance, fixed
============================================================

1 Question
==========

The target check gives the balance of the top's tree to the slices as
the mean arrival at the top's slice clock pins plus the slice's own
insertion delay, less the mean arrival at the top's registers. Record
clock-balance-1 found that the slice's insertion was measured behind the
BUFx4 driving cell of the slice's constraints, which adds 12.4 ps at SS
and 5.7 ps at FF, and that the check read the slices 8.8 ps (SS) and
4.2 ps (FF) later than flat timing. At the top, the top's own tree
drives the slice's clock pin. The question was whether the check agrees
with flat timing once the slice is timed from the edge that the top
delivers, on the layouts of release 1.1.

2 Change
========

At each corner the top's session now writes the mean transition at the
eight slice clock pins, rising and falling, early and late, for ``clk``
and ``ring_clk``. The slice's session at the same corner runs after it,
reads those figures, leaves the driving cell line out of a copy of the
slice's constraints and sets the transition on the slice's clock ports
(commit 7a260b9, ``scripts/check_targets_clock.tcl``). It stops if a
clock port then shows any other transition, which a driving cell left in
the constraints would cause. The summary takes the balance only from a
slice session timed at the transition that the top's results at that
corner give, and fails on any line that it does not understand. The
second revision's slice, judged alone, keeps the constraints' driving
cell, and its results say so.

Taking the balance from flat timing instead was not chosen. A flat
session takes about 4 GB and 15 min a corner, against under 4 min for
all eight sessions of the target check, and the check keeps each level's
own figures (arrival at the slice pins, the slice's insertion), which the
top's tree is built against. Flat timing stays the independent measure.
It now writes the mean arrival over the slices' flops beside the top's
(a ``BALANCE`` line in each report and a table in its summary, commit
3ddb6ca), so the scaling of record clock-balance-1 is no longer needed.

3 Run
=====

Both checks ran on the layouts of release 1.1 (top ``final.def`` sha256
ff83a857…, slice 44f050b8…), with the timing views of the slice in the
build of run ms-2 and the netlists and extractions of the release runs
of record release-2 (the repeated slice run). ``REL`` below stands for
that build, and ``OUT`` for a folder of this run.

.. code-block:: text

   make -j 2 check-targets CHECK_OUT=OUT \
       SIGNOFF_SLICE_OUT=REL/release/hiz_slice-2 SIGNOFF_TOP_OUT=REL/release/quincy_hiz \
       TARGET_SLICE_DEF=REL/hiz_slice/final.def TARGET_TOP_DEF=REL/quincy_hiz/final.def \
       TARGET_SLICE_NETLIST=REL/hiz_slice/synth.v TARGET_VIEWS=REL/quincy_hiz/slice
   make -j 2 flat-timing-func-SS flat-timing-func-FF FLAT_OUT=OUT \
       SIGNOFF_SLICE_OUT=REL/release/hiz_slice-2 SIGNOFF_TOP_OUT=REL/release/quincy_hiz
   make flat-timing-func-TT (same variables)

The target check ran before the change at commit 3ddb6ca, whose target
check scripts are those of commit 1e04b9a, and after it at commit
7a260b9. The two runs took 3 min 19 s and 3 min 38 s, two sessions side
by side, and passed (``check_targets: PASS``). Flat timing ran at commit 3ddb6ca,
whose flat timing scripts are those of commit 7a260b9, in mode func only.
A session took 15 to 16 min with a peak of 4.09 million kB, and
``scripts/flat_timing_summary.tcl``, called on the three reports with
``FLAT_REQUIRED="func_SS func_FF"``, passed (``flat_timing: PASS, 3 modes
and corners``), with setup at SS +5.4 ps and hold at FF +5.9 ps.

The table below gives the figures of ``clk``. The transition is the mean
of the late rising transition at the eight slice pins, with its range.
The balance is the slices' mean arrival less the top's, so a negative
balance means that the slices' registers are clocked first.

=======  ===================  ==================  ==================  ===============
Corner   Transition at the    Slice insertion,    Balance, target     Balance, flat
         slice pins (ps)      before / after      check, before /     timing (ps)
                              (ps)                after (ps)
=======  ===================  ==================  ==================  ===============
SS       13.6 (11.5 to 16.0)  189.0 / 180.5       +6.6 / -2.0         -2.17
TT       9.7 (8.4 to 11.3)    139.7 / 133.9       +0.7 / -5.1         -5.29
FF       7.8 (7.0 to 9.0)     111.9 / 107.9       -2.4 / -6.4         -6.64
=======  ===================  ==================  ==================  ===============

The top's figures did not change: mean arrival at the top's registers
562.8, 440.4 and 370.1 ps, at the slice pins 380.3, 301.4 and 255.8 ps
(SS, TT, FF). The summary's line at SS reads:

.. code-block:: text

   clk_balance_SS  -2.0 ps  none stated  NO-LIMIT  slice registers 560.8 ps (pins 380.3,
                   slice 180.5 at the top's 13.6 ps transition), top registers 562.8 ps

For ``ring_clk`` the check reads -5.1 ps at SS and -1.0 ps at FF, and
flat timing -5.29 and -1.10 ps.

4 Bad inputs
============

Each input below was a copy, outside the repository, of a file of the
run after the change, or a copy of the script with one change. The slice
sessions ran at SS.

======================================================  =============================================
Input                                                   Result
======================================================  =============================================
top's results with the ``clk`` transition set to 60 ps  slice insertion 189.3 ps, balance +6.9 ps
top's results with ``13.597`` typed as ``13.5O7``       exit 1, the line is named as not understood
top's results missing                                   exit 1, the file cannot be read
script copy that keeps the driving cell line            exit 1, port ``clk`` reads a transition of
                                                        20.77 ps, not the top's 12.692 ps
top's extraction missing                                ``make check-targets-clock-slice-SS`` stops
                                                        at the top's session, exit 2
slice results of the run before the change              summary exit 1, ``clk_balance_SS`` FAIL, not
                                                        timed at the top's transition
slice results timed at 60 ps, top's results as run      summary exit 1, ``clk_balance_SS`` FAIL
``MEAN`` line of the slice at FF with a unit added      summary exit 1, line not understood,
                                                        ``clk_balance_FF`` UNMEASURED
slice results at TT removed                             summary exit 1, results missing
flat report with its ``BALANCE`` figure garbled         flat summary exit 1, 1 balance line for 2
                                                        references
======================================================  =============================================

The balance has no limit in the specification, so the first case passes
with the balance moved by 8.9 ps. About 0.2 ps of insertion follows each
picosecond of transition at the port.

5 Finding
=========

With the slice timed from the top's transition, the check's balance lies
within 0.2 ps of flat timing at every corner, where it had differed by
8.8 ps at SS and 4.2 ps at FF. On the layouts of release 1.1 the slices'
registers are clocked 2.2 ps (SS) and 6.6 ps (FF) before the top's, the
figures that record clock-balance-1 read on the layout of run top-fp-16.

The check still times one slice at the mean transition of the eight
pins, which spread by 4.5 ps at SS. At 0.2 ps of insertion a picosecond,
one slice's own insertion can differ from the checked figure by about
0.4 ps, which does not move the balance, a mean over the eight slices,
while the insertion follows the transition in proportion. The remaining
0.2 ps was not traced further.

Not run: the check in mode shift (it times mode func only, as before),
``make signoff`` with the change, and the second revision's unit check
(``make revb-top-check-targets``), which takes the same rule.
