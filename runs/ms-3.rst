..
   ------------------------------------------------------------------
   ms-3.rst  one make signoff run from a clean checkout of main
   ------------------------------------------------------------------

==================================================================
Run ms-3: make signoff from a clean checkout, both revisions
==================================================================

1 Run
=====

``make signoff`` ran as one call on a clean clone of commit c2d91e7 with an
empty build folder, on this machine (15 cores, 47 GB), with light timing
sessions of record handoff-views-1 and a short early check of the top in
another clone beside it. It started at 14:19 UTC and exited 0 at 16:52,
after 2 h 33 min, with a peak of 38.9 GB in use. Its own time line:

==============================================  =========  ==========
Part                                            From       Took
==============================================  =========  ==========
Builds of both revisions, sources to GDS         14:19      24 min
Sign-off ``hiz_slice``, own checks beside it     14:43      12 min
Sign-off ``hiz_slice_revb``                      14:55      12 min
Sign-off ``quincy_hiz``                          15:07      39 min
Sign-off ``quincy_hiz_revb``                     15:46      40 min
Own checks after sign-off, both revisions        16:26      26 min
==============================================  =========  ==========

Commit c2d91e7 holds the top's repairs of record top-margin and the
hand-off views and equivalence job of record handoff-views-1. The top's
sign-off reads the slice's hand-off timing models. ``runs/signoff.csv``
had no row for the second revision's top, so that run recorded its
figures (committed with this record) and its record check was not
applicable; the other three runs compared their figures with the file
and passed.

The clone stood where no shared lock lies beside it, so the lock check of
each sign-off run was not applicable. ``signoff run --only lock`` of each
of the four configurations on a clone of the same commit beside the
shared lock passed (3, 2, 3 and 2 items).

The layouts came out as those of the main build, byte for byte:

=====================================  ==============
File                                   sha256
=====================================  ==============
slice ``final.def``                    44f050b8…
second revision's slice ``final.def``  4fb011e8…
top ``final.def``                      e1e0ad43…
second revision's top ``final.def``    9edc6e25…
=====================================  ==============

The slice's layouts are release 1.0's, and the top's is that of run
top-margin-9 (record top-margin). The second revision's top DEF is the
first revision's under a line that names it.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS hiz_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hiz_slice_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS quincy_hiz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS quincy_hiz_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff: own checks own-checks-early pass
   signoff: own checks own-checks-early-revb pass
   signoff: own checks own-checks-late pass
   signoff: own checks own-checks-late-revb pass

==========================  ===============  ===============  ===============  ===============
Figure                      hiz_slice        hiz_slice_revb   quincy_hiz       quincy_hiz_revb
==========================  ===============  ===============  ===============  ===============
Setup at SS                 +25.3 ps         +25.4 ps         +29.6 ps         +29.6 ps
Hold at FF                  +2.6 ps          +2.5 ps          +10.1 ps         +10.1 ps
Hold at SS                  +6.9 ps          +7.1 ps          +29.2 ps         +29.2 ps
Static drop, worst rail     0.54%            0.54%            1.92%            1.92%
Power, workload at TT       68.39 mW         68.41 mW         634.05 mW        634.17 mW
Leakage at TT               1.215 mW         1.215 mW         0.051 mW         0.051 mW
Mutants, all / control      28/30, 17/20     28/30, 18/20     29/30, 20/20     29/30, 20/20
DRC windows judged          66 of 330        66 of 330        801 of 4,005     801 of 4,005
==========================  ===============  ===============  ===============  ===============

The tops' power counts each slice at the power of its own run, and their
leakage is the top's own cells'. The mutant survivors are the slice's 20,
26, 96, 102 and 109, the second revision's slice's 21, 27, 96 and 102, and
survivor 0 of both tops (pending rows ``slice_survivors`` and
``top_survivors``).

3 The top's setup slack
=======================

Excerpt of the top's sign-off report, timing at SS in mode func:

.. code-block:: text

   Startpoint: query_z0_q[289]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_slice[4].u_slice (rising edge-triggered flip-flop clocked by clk)
                       0.0116    0.0006    1.2461 ^ g_slice[4].u_slice/clk (hiz_slice)
                                -0.0250    1.2211   clock uncertainty
                                 0.0225    1.2436   clock reconvergence pessimism
                                 0.0016    1.2452   library setup time
                                           1.2452   data required time
                                          -1.2156   data arrival time
                                           0.0296   slack (MET)
   drop/VDD 1.9184 % (at most 2.25), 13.4 mV at g_slice[1].u_slice (335.508, 367.914)
   drop/VSS 1.9223 % (at most 2.25), 13.5 mV at g_slice[3].u_slice (775.332, 368.682)

The top reads +29.6 ps at SS, where the first revision's top on the same
layout read +30.1 ps with the slice's flow models (run top-signoff-7); the
0.5 ps are the hand-off models of the slice, on sign-off's extraction,
which this run reads.

4 Own checks
============

- Scan shift: 11 slice chains and 97 top chains shift, in both revisions.
- Four-state reset runs: 8 of 8 in each revision (RTL and final netlists of
  both levels, both reset orders).
- The second revision's macro check and its bench runs with the head-wait
  probes pass.
- Flat timing, both revisions: 6 of 6 modes and corners pass. At SS the
  worst setup is +29.5 ps (top to slice) and +84.0 ps from a slice to the
  top; at FF the worst hold is +4.6 ps (at a port), +5.9 ps between
  registers, +49.2 ps from the top to a slice and +33.6 ps from a slice to
  the top. The mean clock arrival over the slices' registers is 6.48 ps
  (SS), 5.18 ps (TT) and 4.25 ps (FF) before the top's.
- Target checks, both revisions: pass. SLVT 8.9% in the slice (9.0% in the
  second revision's), 0.5% at the top (268 of 51,098) and 7.5% over the
  unit (7.6% in the second revision); channels 4.97 to 5.02 um; the M6
  bands free of slice wires and open in the abstract; the clock balance
  -6.2, -5.0 and -4.1 ps at SS, TT and FF.

5 Hand-off views
================

After the run, the hand-off targets of both revisions ran in the same
clone (``make hiz_slice-gds`` to ``quincy_hiz_revb-sdc``, 66 s), and so did
the slice's equivalence proofs of both revisions, which passed (exit 0,
24 s for both). The top's abstract and its SPEF and Liberty at SS, TT and
FF were written for both revisions; the slice's views, netlists and GDS
were up to date from the run. Each SPEF is identical to the sign-off
run's parasitics file of its level and revision but for its date line
(record handoff-views-1). Some of them:

=========================================  ==========
View                                       sha256
=========================================  ==========
top abstract, both revisions               a8690b7c…
top Liberty SS / TT / FF                   a59d075b… / 4f866163… / b2d87239…
second revision's top Liberty SS / FF      77bfe1f2… / 33724bf2…
top netlist                                7eca52e8…
slice abstract                             1fbad35d…
slice Liberty SS                           737dc26c…
=========================================  ==========

The SPEFs carry the date of their extraction, so their sums differ from
one build to the next.
