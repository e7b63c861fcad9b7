..
   ------------------------------------------------------------------
   index.rst  table of layout and check runs
   ------------------------------------------------------------------

====
Runs
====

Every run that decided something is listed below, with the stage it
reached. Timing is at the SS corner with ideal clocks and estimated
wires, hold at the FF corner where judged. Overflow and DRC count need
global and detailed routing, which no run has reached yet.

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
=================  ========  =====  =================  =========  =========  ========  =====  =====  ====================

No run has reached routing, so the DRC count is not yet measured for any
of them. The records are lanes-count, slice-place-1 (with its rework,
1b), top-place-1, slice-place-3 (with slice-place-2 and top-place-3) and
ci-clean-1, the landing test on a clean checkout, which failed on the
top's mutant check.

Run slice-place-1 ran on RTL from before commit 7a57266 that was never
committed as such, so it names no commit.
