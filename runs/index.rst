..
   ------------------------------------------------------------------
   index.rst  table of layout and check runs
   ------------------------------------------------------------------

====
Runs
====

Every run that decided something is listed below, with the stage it
reached. Timing is at the SS corner and hold at the FF corner where judged.
Placement runs have ideal clocks and estimated wires. Routed runs give the
sign-off figures, from extracted parasitics, and their DRC count is the
sign-off's, over the windows that it draws.

=================  ========  =====  =================  =========  =========  ========  =====  =====  ====================
Run                Commit    Lanes  Stage reached      WNS (ps)   TNS (ps)   Hold      Ovfl   DRC    Area (um2)
=================  ========  =====  =================  =========  =========  ========  =====  =====  ====================
lanes-count        514459c   1-3    synthesis          n/a        n/a        n/a       n/a    n/a    13,812 to 15,410
slice-place-1      untagged  2      detailed place     -1.9       -1.9       no tree   n/a    n/a    15,554 (54%)
slice-place-1b     7a57266   2      detailed place     -38.2      -87.2      no tree   n/a    n/a    15,584 (54%)
top-place-1        7a57266   2      detailed place     +141       0          +13 (FF)  n/a    n/a    240,007 (68%)
slice-place-2      4ef2d79   3      detailed place     +9.9       0          no tree   n/a    n/a    16,473 (54.5%)
slice-place-3      7b18faf   3      detailed place     +2.9       0          no tree   n/a    n/a    16,467 (54%)
top-place-3a       4ef2d79   3      detailed place     +51.9      0          +26 (SS)  n/a    n/a    253,000 (60%)
top-place-3        7b18faf   3      detailed place     +2.2       0          +25 (SS)  n/a    n/a    252,897 (60%)
ci-clean-1         e94a839   3      detailed place     not read   not read   no tree   n/a    n/a    not read
ci-clean-2         5d34cca   3      detailed place     not read   not read   no tree   n/a    n/a    not read
ci-clean-3         e54ffa7   3      detailed place     not read   not read   no tree   n/a    n/a    not read
ci-clean-4         996ff08   3      detailed place     not read   not read   no tree   n/a    n/a    not read
slice-route-1      feec5d8   3      sign-off PASS      +25.3      0          +2.6      0      0      16,751 (55.4%)
top-route-1        b25f39f   3      sign-off PASS      +35.8      0          +7.8      0      0      433,309 (die)
eco-revb-1         e584dd8   3      ECO, timing        +25.4      0          +2.5      0      n/a    16,759 (55.5%)
hold-missed-1      untagged  3      timing groups      +27.9      0          +5.6      n/a    n/a    433,309 (die)
release-1          72a036b   3      sign-off PASS x4   +25.3      0          +2.6      0      0      release 1.0, both revs
top-fp-1           6c66dca   3      detailed route     +30.2      n/a        +8.1      399    n/a    379,382 (die)
top-fp-8           untagged  3      detailed route     +32.1      0          +5.4      2,248  0      393,291 (die)
top-fp-12          untagged  3      detailed route     -9.5       n/a        +10.0     539    n/a    379,622 (die)
top-fp-16          f742476   3      detailed route     +43.2      0          +8.7      157    0      393,291 (die)
top-signoff-6      9ed96cd   3      sign-off PASS      +41.3      0          +6.0      0      0      393,291 (die)
top-vt-1           a515f2f   3      SLVT stage         +35.0 (1)  0          +8.6 (1)  n/a    n/a    393,291 (die)
ms-2               b060a2c   3      sign-off PASS x4   +4.5       0          +5.9      0      0      release 1.1, both revs
release-2          b060a2c   3      sign-off PASS x4   +4.5       0          +5.9      0      0      release 1.1, both revs
clock-balance-2    7a260b9   3      flat timing        +5.4       0          +5.9      n/a    n/a    release 1.1
rc-correlation-1   7e7821e   3      extraction         +4.3       n/a        n/a       n/a    n/a    release 1.1
band-6             37c53ef   3      global route       -41.7      n/a        +2.9      10     n/a    375,669 (die)
band-7             37c53ef   3      routed (2)         +30.0      n/a        +10.1     n/a    96     375,669 (die)
band-9             37c53ef   3      routed (2)         -14.9      n/a        +5.3      n/a    0      375,715 (die)
band-10            37c53ef   3      routed, part (2)   -15.2      n/a        -25.4     14     14680  377,878 (die)
top-margin-9       e690d80   3      routed (2)         +30.1      n/a        +10.1     n/a    0      393,291 (die)
top-signoff-7      e690d80   3      sign-off PASS      +30.1      0          +10.1     0      0      393,291 (die)
ci-clean-7         286ed74   3      detailed place     not read   not read   no tree   n/a    n/a    not read
ms-3               c2d91e7   3      sign-off PASS x4   +29.6      0          +10.1     0      0      393,291 (die), both revs
handoff-views-1    c2d91e7   3      extraction         +29.6      n/a        +10.1     n/a    n/a    393,291 (die)
ci-clean-8         aef87b8   3      detailed place     not read   not read   no tree   n/a    n/a    not read
ms-4               05965a1   3      sign-off PASS x4   +29.6      0          +10.1     0      0      393,291 (die), both revs
ci-clean-9         9f31b22   3      detailed place     not read   not read   no tree   n/a    n/a    not read
ci-clean-10        4c5d875   3      detailed place     not read   not read   no tree   n/a    n/a    not read
ms-5               4c5d875   3      sign-off PASS x4   +29.6      0          +10.1     0      0      393,291 (die), both revs
ci-clean-11        2773d06   3      detailed place     not read   not read   no tree   n/a    n/a    not read
ci-clean-12        2773d06   3      detailed place     not read   not read   no tree   n/a    n/a    not read
=================  ========  =====  =================  =========  =========  ========  =====  =====  ====================

The records are lanes-count, slice-place-1 (with its rework, 1b),
top-place-1, slice-place-3 (with slice-place-2 and top-place-3),
ci-clean-1, the landing test on a clean checkout, which failed on the top's
mutant check, ci-clean-2, the same test after sign-off, which passed (with its rerun
ci-clean-3), ci-clean-4, the same test with the top's mutant check started
first in a call of its own,
slice-route-1 (with its sign-off run slice-signoff-1) and top-route-1 (with
its sign-off checks, runs top-signoff-1, top-signoff-2 and top-ir-1, and
its mutant check, run top-mutants-1), and top-signoff-5, the whole sign-off
runs of both levels on a rebuilt machine (with runs top-signoff-3,
slice-signoff-2 and top-signoff-4), and top-mutants-3, a second draw of the
top's mutants (with run top-mutants-2). The sign-off state of run
top-route-1 in the table is that of run top-signoff-5 on the same layout.

The own checks ran on the routed levels as below (record checks-1). Run
scan-final-2 shifted every chain of the final netlists (11 in the slice, 97
at the top) and run xreset-final-2 gave no unknown control output after
reset on the RTL and the final netlists (layouts of commit b25f39f). Run flat-1 timed the top with the
eight slices and their extraction, and run targets-1 measured the targets
that sign-off does not (layouts of commit b25f39f).
On the rebuilt machine, runs scan-final-3, xreset-final-3, flat-2 and
targets-2 repeated them on the same layouts with the same figures (record
top-signoff-5). Run flat-3 then judged every flat path, port
paths included, with the port delays counted from the top's own registers,
and passed in both modes at SS, TT and FF (record flat-3). Run cells-1
(``make cell-classes``, commit 652c706) sorted the routed top's cells by
class (record top-route-1, section 5).

Run eco-revb-1 applied the second revision to the routed slice of run
slice-route-1 (record eco-revb-1, with its first database eco-revb-0 and
the sign-off runs revb-equiv and revb-timing, and their earlier runs, of
the groups equiv, rtl, frozen, goals and timing). Run revb-bench-1 ran
every slice and top bench run on both revisions, the stress runs and the
second revision's probes, and the second revision's mutant draws (record
revb-bench-1).

Run ms-1 ran ``make signoff`` as one call on a clean checkout of commit
a0cb987: it built both revisions of both levels, and the four whole
sign-off runs (``hiz_slice``, ``hiz_slice_revb``, ``quincy_hiz``,
``quincy_hiz_revb``) read SIGNOFF PASS, with every own check of both
revisions passing, in 2 h 58 min (record ms-1). It signs off release
1.0. Run ci-clean-5 then ran the landing test alone on the
machine on the release's code and passed in 24 min 26 s (record
ci-clean-5).

On the layouts of release 1.0, run hold-classes-1 (``make
hold-classes``) sorted the top's 13,815 hold buffers by the path that each
fixes: 13,684 stand between input ports and their registers, where the 5%
derates on the clock latency drive them, 7 after slice outputs and 124 on
scan links (record hold-classes-1). Run hold-missed-1, a trial outside the
project, padded only the ends that miss the margin at both hold repairs and
left 7,981 hold buffers, with the timing groups of sign-off passing. Run
flat-4 timed both levels flat with the wires across the slice edges
joined, which run flat-3 had timed with their pin loads alone, and found
the slice's timing view within 3.2 ps of flat timing on the worst path of
every kind across a slice edge, 7.4 ps on the ring (record flat-4).

Two runs on the way decided the shape of ``make signoff``. Run
hooks-check rebuilt both levels of the first revision from a clean clone
after the layout tool's own options moved into ``tools/hooks.tcl`` (5 min
43 s): the slice's and the top's ``final.def``, netlists, SPEF and slice
views came out byte for byte as before, and the second revision's ECO
from that clone gave the same ``final.def`` (sha256 4fb011e8…). Run
slice-revb-pre, a whole sign-off of the second revision's slice on that
clone, passed every check but record, which failed because
``runs/signoff.csv`` had no row for the configuration yet; ``make
signoff`` therefore records a configuration's figures on its first run.
A first start of run ms-1 was stopped in its builds to add the second
revision's probe runs to the own checks, and started again.

Run slice-place-1 ran on RTL from before commit 7a57266 that was never
committed as such, so it names no commit. Run hold-missed-1 ran copies of
two stage scripts of commit 72a036b with their hold repairs changed, which
were not committed.

Record release-1 ran ``signoff run --release`` on the four configurations of
release 1.0 from a clean clone of commit 72a036b, and all four passed. Record
top-fp judged sixteen floorplans of the top of release 1.1 at global route,
and some of them through detailed routing (runs top-fp-1 to top-fp-16;
top-fp-10 stopped before detailed routing), with a congestion map of each
in ``runs/images``. The table lists the first try, the two that set the
height and the layout taken; the global-route figures of the others are in
the record. Top-fp-1 and top-fp-12, within the area target, stalled in
detailed routing and were stopped. Runs top-fp-8, top-fp-12 and top-fp-13 to
top-fp-15 ran from scripts between the listed commits that were changed only
in the settings that the record gives. Run top-signoff-6 is the top's whole
sign-off on top-fp-16, with its own checks (record top-signoff-6); run
hold-classes-2 sorted that layout's hold buffers (record top-fp).

Run ci-clean-6 ran the landing test on a clean clone of commit 39904a0, the
layout scripts of release 1.1, with flat timing and the target checks of
record top-signoff-6 beside it, and passed in 25 min 12 s (record
ci-clean-6).

Run top-vt-1 made the top's SLVT cells LVT where the flow's extraction kept
35 ps of setup slack, on the routed layout of run top-fp-16 (record
top-vt-1); (1) marks the flow's own figures on its extraction, not
sign-off's. Run ms-2 ran ``make signoff`` as one call on a clean checkout of
commit b060a2c: both revisions of both levels built from the sources, the
four whole sign-off runs read SIGNOFF PASS and every own check of both
revisions passed, in 3 h 13 min (record ms-2). It signs off release 1.1.
The table gives its tops' figures; its slices' are those of run ms-1. Run
clock-balance-1 timed the slice alone with and without its constraints'
driving cell on the clock port, to explain the target check's clock
balance (record clock-balance-1).

Record release-2 ran ``signoff run --release`` on the four configurations
of release 1.1 in the clean clone of run ms-2, and all four passed; the
first slice's run was repeated alone after a process of it had been killed
by the memory limit while both slices ran side by side (record release-2).

Run clock-balance-2 timed the slice's clock ports in the target check at
the transition that the top's tree gives at the slice pins, in place of
the BUFx4 of the slice's constraints, and timed both levels of release
1.1 flat at SS, TT and FF. The check's clock balance then lay within
0.2 ps of flat timing's, with the slices' registers clocked 2.2 ps (SS)
and 6.6 ps (FF) before the top's (record clock-balance-2). The table
gives flat timing's figures of that run, in mode func.

Run rc-correlation-1 compared the layout flow's extraction and estimate of
release 1.1's routed top with sign-off's extraction, net by net and layer
by layer, found that sign-off hangs each segment's coupling on its far end,
and moved the top's stages after routing to OpenROAD's extractor, whose
SPEF equals sign-off's; the table gives the worst path's setup slack as the
flow reads it since (record rc-correlation-1).

Runs band-1 to band-10 put column 1's query and result payload wires in the
slices' M6 bands, from ports on the west edge to registers in the channel
west of that column (record top-fp-bands); the table lists the runs that
decided the plan, at the stage where each was judged. (2) marks the flow's
figures on the extraction that sign-off reads, not a sign-off run; their
DRC column is the router's count, and run band-10's detailed routing
stopped with 14,680 violations. Band runs 1 to 9 ran from the states of
the band scripts before commit 37c53ef with the settings that the record
gives. No band layout met the slew limit, and commit 8971025 took the plan
out again.

Runs top-margin-1 to top-margin-9 set the top's threshold where its cells
are chosen and restored its setup margin on release 1.1's floorplan (record
top-margin); run top-signoff-7 is the first revision's top's whole
sign-off on the layout of run top-margin-9.

Run ci-clean-7 ran the landing test (``.ci/run`` with an empty HOME) on a
clean clone of commit 286ed74 and passed in 27 min 40 s, with a short job
drawing a layout picture beside it.

Run ms-3 ran ``make signoff`` as one call on a clean clone of commit
c2d91e7 and signed off both levels in both revisions in 2 h 33 min, with
the top's layout of run top-margin-9 and every own check passing (record
ms-3). Run handoff-views-1 set the hand-off SPEFs and timing models of
both levels before and after their move to the extraction that sign-off
reads against sign-off's extraction of the layouts of run ms-3, and
proved the slice equivalent without the don't-care setting on the
reference's unknown values (record handoff-views-1); the table gives the
top's worst setup and hold on the hand-off SPEF, as sign-off reads them.

Run ci-clean-8 ran the landing test (``.ci/run`` with an empty HOME) on a
clean clone of commit aef87b8, alone on the machine, and passed in 17 min
4 s, within the aim of 20 minutes; the top's mutant check took 1,021 s of
it (record ci-clean-8).

Run ms-4 ran ``make signoff`` as one call on a clean clone of commit
05965a1, which adds the turn order bench to both slices' sign-off, and
read SIGNOFF PASS at every level in both revisions in 2 h 11 min. Its
layouts and figures are run ms-3's, and the slices' mutant checks caught
the turn-pointer mutants (19 of 20 in control logic in both revisions,
record ms-4).

Run ci-clean-9 ran the landing test on a clean clone of commit 9f31b22
and passed in 16 min 32 s (record ci-clean-9).

The machine was replaced after run ci-clean-9. Run ci-clean-10 ran the
landing test on a clean clone of commit 4c5d875 there and passed in 21 min
39 s, over its aim of 20 minutes, with every part 1.3 to 1.8 times as long
as before (record ci-clean-10). Run ms-5 ran ``make signoff`` on a clean
clone of the same commit there, rebuilt the layouts of run ms-4 byte for
byte and read SIGNOFF PASS at every level in both revisions in 3 h 24 min
(record ms-5).

Runs ci-clean-11 and ci-clean-12 ran the landing test with the top's
mutant check on 14 cores and passed in 30 min 2 s and 27 min 44 s, on a
machine whose speed varied between the runs. No more mutants ran at once
than on 8 cores, so the count was set back to 8 (record ci-clean-11).
