..
   ------------------------------------------------------------------
   top-signoff-6.rst  whole sign-off of the top of release 1.1
   ------------------------------------------------------------------

=====================================================
Run top-signoff-6: the top of release 1.1, signed off
=====================================================

1 Run
=====

The whole sign-off of ``quincy_hiz`` ran on the routed top of run top-fp-16
(commit 9ed96cd), with ``--record`` since its figures move from release
1.0's, at 8 jobs, in 60 minutes. The slice is release 1.0's, byte for byte
(``final.def`` sha256 44f050b8…, GDS aea674dd…), and the levels check read
the slice's release run of record release-1, copied into this build, which
ran on the same GDS and RTL. The own checks then ran on the same files: the
scan shift simulation and the four-state reset runs before the sign-off
run, flat timing and the target checks after it.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS quincy_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   drop/VDD 1.9184 % (at most 2.25), 13.4 mV at g_slice[1].u_slice (335.508, 367.914)
   drop/VSS 1.9223 % (at most 2.25), 13.5 mV at g_slice[3].u_slice (775.332, 368.682)
   note: the deck ran on 801 of the die's 4005 windows; --seed draws others

The record check was not applicable because the run wrote its figures into
``runs/signoff.csv``. The figures are listed below with release 1.0's (run
ms-1). The spine's core is the core's width by the spine's rows, and the
clock's mean arrival is that over the top's registers in the flat-timing
summary (runs flat-3 and the flat run of this record).

==============================  ===============  ===============
Figure                          Release 1.0      Release 1.1
==============================  ===============  ===============
Die                             433,100 um2      393,291 um2
Setup at SS, func               +35.8 ps         +41.3 ps
Hold at FF, func                +7.8 ps          +6.0 ps
Hold at SS, func                +28.1 ps         +28.5 ps
Static drop, VDD / VSS          1.92 / 1.98%     1.92 / 1.92%
Power, workload at TT           633.16 mW        631.58 mW
Wire                            2.82 m           2.75 m
Own cells placed                55,577           51,672
Hold buffers                    13,815           7,023
Cell area in the spine's core   6,311 in         5,911 in
                                169,095 um2      129,892 um2
Cell utilization, spine core    3.7%             4.6%
Clock's mean arrival, SS        574.5 ps         562.8 ps
Mutants, all / control          29/30, 20/20     29/30, 20/20
Coverage, lines / branches      100 / 100%       100 / 100%
DRC windows judged              873 of 4,361     801 of 4,005
==============================  ===============  ===============

3 Own checks
============

- Scan shift: all 11 slice and 97 top chains shift (632 to 656 flops on
  ``clk``, 53 and 109 on ``ring_clk``).
- Four-state reset runs: the RTL and the final netlists of both levels, both
  reset orders, pass (8 of 8).
- Flat timing across both levels, with the nets across the slice edges
  joined (record flat-4, scripts of commit e636871), passes in 6 of 6 modes
  and corners. At SS the
  worst setup is +32.2 ps (inside a slice) and +43.1 ps from the top to a
  slice; at FF the worst hold is +5.9 ps (inside a slice), +11.9 ps at a
  port, +48.5 ps from the top to a slice and +27.9 ps from a slice to the
  top. The top's registers are clocked at a mean of 562.8 ps at SS and
  370.1 ps at FF, against 574.5 ps and 383.4 ps in release 1.0 (run flat-3).
- Target checks: FAIL. The top's cells are 38.0% SLVT (19,620 of 51,672)
  against at most 28%, where release 1.0's were 23.3%. The slice's share is
  8.9% and the unit's 13.9%, and every other target passes: channels of
  4.97 to 5.02 um, the M6 bands free of slice wires and open in the
  abstract, and the slice's outline. The repeaters on the spine buses,
  33,250 of them against 23,100, are where the extra SLVT cells stand; the
  layout is not changed for this yet, and the miss stands in
  ``signoff/pending`` (row ``top_slvt``).

4 Not run
=========

The second revision's top was not signed off on this layout, and the
top's hand-off views of release 1.1 were not written. No ``make signoff``
has built release 1.1 from a clean checkout, and ``signoff run --release``
has not run on it.
