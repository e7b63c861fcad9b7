..
   ------------------------------------------------------------------
   ms-2.rst  release 1.1: one make signoff run from a clean checkout
   ------------------------------------------------------------------

==================================================================
Run ms-2: make signoff from a clean checkout, release 1.1
==================================================================

1 Run
=====

``make signoff`` ran as one call on a clean clone of commit b060a2c, beside
the shared lock (``signoff lock``: LOCK PASS), with an empty build folder
(a new link under /var/cache), alone on this machine (15 cores, 47 GB).
It started at 13:46 UTC and exited 0 after 11,595 s (3 h 13 min), with a
peak of 37.7 GB in use. Its own time line:

==============================================  =========  ==========
Part                                            From       Took
==============================================  =========  ==========
Builds of both revisions, sources to GDS         13:46      16 min
Sign-off ``hiz_slice``, own checks beside it     14:02      18 min
Sign-off ``hiz_slice_revb``                      14:20      15 min
Sign-off ``quincy_hiz``                          14:35      51 min
Sign-off ``quincy_hiz_revb``                     15:25      57 min
Own checks after sign-off, both revisions        16:23      37 min
==============================================  =========  ==========

Commit b060a2c differs from release 1.0's layout scripts in the top's
floorplan (record top-fp) and in the stage that makes the top's SLVT cells
LVT (record top-vt-1), and has no row for either top in
``runs/signoff.csv``. The target therefore ran both tops with
``--record``: they wrote their figures, which are committed with this
record, and their record check was not applicable. The slices' runs
compared their figures with the file and passed.

The slices' layouts came out as release 1.0's, and the top's as the working
build's of run top-vt-1, byte for byte:

=====================================  ==============
File                                   sha256
=====================================  ==============
slice ``final.def``                    44f050b8…
second revision's slice ``final.def``  4fb011e8…
top ``final.def``                      ff83a857…
second revision's top ``final.def``    05e037ea…
=====================================  ==============

The second revision's top DEF, which was not compared with an earlier
build, is the first revision's under a line that names it.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hiz_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS quincy_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS quincy_hiz_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: own checks own-checks-early pass
   signoff: own checks own-checks-early-revb pass
   signoff: own checks own-checks-late pass
   signoff: own checks own-checks-late-revb pass

==========================  ===============  ===============  ===============  ===============
Figure                      hiz_slice        hiz_slice_revb   quincy_hiz       quincy_hiz_revb
==========================  ===============  ===============  ===============  ===============
Setup at SS                 +25.3 ps         +25.4 ps         +4.5 ps          +4.5 ps
Hold at FF                  +2.6 ps          +2.5 ps          +5.9 ps          +5.9 ps
Hold at SS                  +6.9 ps          +7.1 ps          +28.5 ps         +28.5 ps
Static drop, worst rail     0.54%            0.54%            1.92%            1.92%
Power, workload at TT       68.39 mW         68.41 mW         629.44 mW        629.56 mW
Leakage at TT               1.215 mW         1.215 mW         0.080 mW         0.080 mW
Mutants, all / control      28/30, 17/20     28/30, 18/20     29/30, 20/20     29/30, 20/20
DRC windows judged          66 of 330        66 of 330        801 of 4,005     801 of 4,005
==========================  ===============  ===============  ===============  ===============

The tops' power counts each slice at the 68.39 mW of its own run, and
their leakage is the top's own cells'.

3 The top's setup slack
=======================

Excerpts of the top's sign-off reports (timing at SS, mode func, and the
drop):

.. code-block:: text

   Startpoint: update_min_q[695]$_DFF_P_
   Endpoint: g_slice[7].u_slice (rising edge-triggered flip-flop clocked by clk)
                                           1.2988   data arrival time
                                -0.0250    1.2371   clock uncertainty
                                 0.0239    1.2610   clock reconvergence pessimism
                                 0.0423    1.3033   library setup time
                                           1.3033   data required time
                                           0.0045   slack (MET)
   drop/VDD 1.9184 % (at most 2.25), 13.4 mV at g_slice[1].u_slice (335.508, 367.914)
   drop/VSS 1.9223 % (at most 2.25), 13.5 mV at g_slice[3].u_slice (775.332, 368.682)
   note: the deck ran on 801 of the die's 4005 windows; --seed draws others

The top's worst setup path at SS reads +4.5 ps, against +41.3 ps on the
same floorplan before the SLVT stage (run top-signoff-6) and +35.8 ps in
release 1.0 (run ms-1). The stage had kept 35 ps on the flow's own
extraction. The path runs from the port register ``update_min_q[695]``
through 13 buffers and an inverter to ``update_min[23]`` of slice 7; the
flow reads it at +35.6 ps, sign-off at +4.5 ps. Sign-off's extraction
gives each long segment 3 to 9% more load capacitance, which adds 31 ps
over the path; the clock arrivals move by about the same amount at both
ends. Flat timing reads the same: +5.4 ps, on a path from the top into a
slice. The stage's 35 ps margin thus bought SLVT cells back against an
estimate that reads the long bus paths about 30 ps fast. This is slack
at or above 0 with the 25 ps setup uncertainty and the derates of the
specification counted, so it meets the target; the weakness stands in the
open items (row ``vt_margin``).

4 Own checks
============

- Scan shift: 11 slice chains and 97 top chains shift, in both revisions.
- Four-state reset runs: 8 of 8 in each revision (RTL and final netlists of
  both levels, both reset orders).
- The second revision's macro check and its bench runs with the head-wait
  probes pass.
- Flat timing, both revisions: 6 of 6 modes and corners pass. At SS the
  worst setup is +5.4 ps (top to slice) and +35.8 ps from a slice to the
  top; at FF the worst hold is +5.9 ps (inside a slice), +11.9 ps at a port,
  +48.5 ps from the top to a slice and +27.9 ps from a slice to the top.
- Target checks, both revisions: pass. SLVT 8.9% in the slice (9.0% in the
  second revision's), 7.0% at the top (3,626 of 51,672) and 8.6% over the
  unit (25,754 of 299,456); channels 4.97 to 5.02 um; the M6 bands free of
  slice wires and open in the abstract.

5 The top, before and after
===========================

The clock's mean arrival is that over the top's registers in the
flat-timing summary; the spine's core is the core's width by the spine's
rows.

==============================  ===============  ===============
Figure                          Release 1.0      Release 1.1
                                (run ms-1)       (this run)
==============================  ===============  ===============
Die                             433,100 um2      393,291 um2
Clock's mean arrival, SS        574.5 ps         562.8 ps
Hold buffers                    13,815           7,023
Cell area in the spine's core   6,311 in         5,911 in
                                169,095 um2      129,892 um2
Cell utilization, spine core    3.7%             4.6%
SLVT share of the top's cells   23.3%            7.0%
Setup at SS                     +35.8 ps         +4.5 ps
Hold at FF                      +7.8 ps          +5.9 ps
==============================  ===============  ===============

The hold-buffer count is that of ``make hold-classes`` on run top-fp-16
(record top-fp); the SLVT stage changes only SLVT cells, and the hold
cells are RVT.

6 Hand-off views
================

After the run, the hand-off targets of both revisions ran in the same
clone (``make hiz_slice-gds`` to ``quincy_hiz_revb-sdc``, 53 s). The top's
abstract, extraction and Liberty at SS, TT and FF were written again, one
session each, for both revisions; the slice's views, netlists and GDS
were up to date from the run. Some of them:

=========================================  ==========
View                                       sha256
=========================================  ==========
top abstract, both revisions               a8690b7c…
top extraction                             2c503073…
top Liberty SS / TT / FF                   5259e84f… / b0c97286… / a7bc0cc2…
second revision's top Liberty SS / FF      efd97a70… / 9a61b467…
top netlist                                7077943e…
slice abstract                             1fbad35d…
=========================================  ==========
