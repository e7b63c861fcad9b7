..
   ------------------------------------------------------------------
   checks-1.rst  own checks on the routed levels
   ------------------------------------------------------------------

=========================================
Runs of the own checks on the routed levels
=========================================

1 Cause
=======

Sign-off does not trace scan chains, does not look for unknown values after
reset, does not time the levels together and does not judge several
targets of the specification. The project's own checks for these ran on the
final files of runs slice-route-1 and top-route-1. Each check was first seen
to fail on a damaged input, as section 12 of the specification records.

2 Scan shift and four-state reset
=================================

Run scan-final-2 shifted every chain of the final netlists (``make
scan-shift`` with ``SCAN_SLICE_NETLIST`` and ``SCAN_TOP_NETLIST`` set to
them). Every chain returned each of its 2,016 bits after its traced length.

.. code-block:: text

   chain  0   656 flops on clk       non-inverting  2016 bits back  pass
   chain  7   651 flops on clk       inverting      2016 bits back  pass
   chain  8   109 flops on ring_clk  inverting      2016 bits back  pass
   chain  9   632 flops on clk       non-inverting  2016 bits back  pass
   SCAN SHIFT PASS  97 chains

Run xreset-final-2 ran the four-state reset bench from X on the RTL and on
the final netlists of both levels, with both resets together and staggered.
No control output was unknown after reset in any run.

.. code-block:: text

   slice-netlist-together   XRESET PASS  606 clk and 55 ring_clk edges, 3 results
   top-netlist-together     XRESET PASS  2332 clk and 212 ring_clk edges, 24 results
   top-netlist-stagger      XRESET PASS  2332 clk and 212 ring_clk edges, 24 results

3 Target checks
===============

Run targets-1 (``make check-targets``) read the final DEFs, the slice's
abstract and sign-off's extraction of each level. Every target with a
figure in the specification passes. Clock insertion delay, skew and the
finished utilization have no figure there, so they are measured and not
judged.

.. code-block:: text

   slice_slvt_share             8.9%      <= 28%     PASS  2766 of 30973 cells
   start_utilization            51.9%     52%        PASS  15687 um2 of 30216 um2
   m6_band_height               9.472 um  <= 10 um   PASS  tallest of 5 bands
   m6_band_share                33.3%     >= 33.3%   PASS  740 of 2219 tracks
   m6_band_signal_wires         0 nets    0 nets     PASS  of 32925 routed nets
   m6_band_abstract             0 shapes  0 shapes   PASS  of 26 M6 shapes in hiz_slice.lef
   top_slvt_share               23.3%     <= 28%     PASS  12964 of 55577 cells
   channel_width                5.02 um   <= 10 um   PASS  6 channels
   unit_slvt_share              11.6%     <= 28%     PASS  35092 of 303361 cells
   slice_clk_insertion_SS       189.0 ps  no figure        13.5 ps of skew
   top_clk_insertion_SS         574.5 ps  no figure        33.9 ps of skew
   clk_balance_SS               1.2 ps    no figure        slice registers 575.7 ps, top registers 574.5 ps

The top's tree reaches the slices' registers within 2 ps of its own at every
corner, so the tree is balanced to the slices' insertion delay.

4 Flat timing
=============

Run flat-1 (``make flat-timing``) timed the top's netlist with the eight
slice netlists and sign-off's extraction of each level, one mode and corner
a session, with propagated clocks. Between registers every session meets
setup and hold, with no negative slack.

======  ======  ==========================  =========================  ===================
Mode    Corner  Setup between registers     Hold between registers     Hold, all paths
======  ======  ==========================  =========================  ===================
func    SS      +32.2 ps                    +22.1 ps                   +21.9 ps
func    TT      +728.8 ps                   +12.2 ps                   +7.8 ps
func    FF      +776.0 ps                   +5.9 ps                    -1.3 ps
shift   SS      +9,111.1 ps                 +22.1 ps                   +21.9 ps
shift   TT      +9,394.0 ps                 +12.2 ps                   +7.8 ps
shift   FF      +9,545.6 ps                 +5.9 ps                    -1.3 ps
======  ======  ==========================  =========================  ===================

Port paths are reported and not judged. Their delays are taken from the
mean clock arrival at the registers, and flat that mean takes in the slices'
registers too, so it differs from the reference that the top's own sign-off
uses, which passes them. At FF one port path reads -1.3 ps of hold
flat in both modes. Paths that cross a slice edge meet setup and hold in
every session, the closest being +6.5 ps of hold from a slice to the top at
FF. The check ends as below.

.. code-block:: text

   Mode   Cnr  Setup WNS  Hold WNS  S port  H port  H top>sl  H sl>top
   func   SS        32.2      22.1    41.3    21.9     101.3      35.5
   func   FF       776.0       5.9   225.4    -1.3      40.8       6.5
   flat_timing: PASS, 6 modes and corners
