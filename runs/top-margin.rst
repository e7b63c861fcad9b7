..
   ------------------------------------------------------------------
   top-margin.rst  the top's setup margin restored at its cause
   ------------------------------------------------------------------

================================================================
Runs top-margin-1 to top-margin-9: the top's margin at its cause
================================================================

1 Cause
=======

Release 1.1's top was signed off with +4.5 ps of setup at SS (run ms-2),
where release 1.0 had +35.8 ps. Two things gave the margin away:

- setup repair at the tree and at global route made 17,542 of design repair's
  bus buffers SLVT and kept +43.6 ps where its margin asked for 0, so the SLVT
  share was never set where the buffers are chosen (record top-vt-1);
- the stage that then made SLVT cells LVT kept 35 ps on the layout flow's own
  extraction, which reads the long bus paths about 31 ps faster than
  sign-off's (record rc-correlation-1).

2 Changes
=========

All on release 1.1's floorplan (spine 149.04 um, die 393,291 um2), with the
routed slice of release 1.0 (``final.def`` sha256 44f050b8..., unchanged) and
the top's stages at four threads:

- design repair at global placement, behind the tree and at global route takes
  no SLVT cell, and setup repair there aims at +25 ps, the specification's
  margin at sign-off, on estimates that read the worst bus path of release 1.1
  within 1% of sign-off's wire delay (commit 7e7821e);
- the stages after detailed routing time the routed top on OpenROAD's
  extraction with the kit's rules, which equals sign-off's (commit 7e7821e);
- the VT stage keeps 30 ps on that extraction, checks the drivers of a swapped
  cell's inputs as well as its output, and fails if the design's worst setup
  slack ends under the lower of its margin and the slack before it (commit
  7e7821e; a copy of the stage that never undid a swap ended at -37.3 ps and
  stopped with an error);
- a last repair on the routed layout mends setup under 30 ps and hold under
  10 ps, places only new and resized cells, routes every net whose pins
  changed or that reaches a moved cell, and runs a second round on the first
  round's extraction (commits 1afd67d and 4f0caf8);
- the port buffers that the tree stage inserts were first held from later
  repair (commit abe1cb6); they are now put back after the repairs that may
  take one out (commit e690d80);
- the detailed router is called again, with a wall-time limit of 1,200 s a
  call, while its own check finds violations (commit e690d80).

3 Runs
======

Setup at SS and hold at FF, in ps, on the extraction that sign-off reads
unless said otherwise; GR on the global-route estimate.

============  ==========================================  ===============  ==============================================
Run           Scripts                                     GR               Routed and trimmed
============  ==========================================  ===============  ==============================================
top-margin-1  commit 7e7821e                              +10.7 / +7.8     +47.1 before the VT stage, +30.3 after it;
                                                                           15,041 of 15,276 SLVT cells made LVT; hold
                                                                           -14.0 at 13 ends
top-margin-2  with the routed hold repair (1afd67d)       as above         141 hold cells: +30.3 / +10.1; sign-off's
                                                                           electrical check failed on one port that
                                                                           met an AND3 with no buffer (the repair at
                                                                           global route had taken its port buffer out);
                                                                           that sign-off run was stopped
top-margin-3  port buffers held (abe1cb6)                 +17.1 / +7.8     +18.9 on one end (the next +47.3), the VT
                                                                           stage held at that floor; hold -19.0
top-margin-4  last repair with setup, one round           as above         +24.7 / +9.9 (1,165 buffers, since the
                                                                           repair could not resize the cells it had
                                                                           locked)
top-margin-5  a second round                              as above         +24.7: the same lock let the round change
                                                                           nothing on that path
top-margin-6  cells locked only after the repairs         as above         round 1 +13.2 once extracted, round 2:
              (4f0caf8)                                                    +27.2 / +10.1; but its sign-off traced 256
                                                                           shorts in the GDS: the detailed route of run
                                                                           top-margin-3 had stopped with 7,422
                                                                           violations, which the repair's routing left at
                                                                           2,553; that sign-off run was stopped
top-margin-7  four calls of the router                    +17.1 / +7.8     7,422, 4,296, 3,378 and 2,963 violations left;
                                                                           the router rested
top-margin-8  port buffers put back after repair in       +8.5 / +7.8      8,073, 4,548, 4,061 and 3,468 violations
              place of holding them                                        left
top-margin-9  calls with a wall-time limit (e690d80)      as above         8,073 after the first call, none after the
                                                                           second; +54.3 before the VT stage, +30.1 after
                                                                           it (15,008 of 15,276 SLVT cells made LVT);
                                                                           hold -13.2, then 121 hold cells: +30.1 / +10.1;
                                                                           51,098 cells, 268 SLVT (0.5%); no violation
                                                                           in the router's check
============  ==========================================  ===============  ==============================================

The layout of run top-margin-9 is ``final.def`` sha256 ``e1e0ad43...``. Its
sign-off is in section 4.

4 Sign-off
==========

Run top-signoff-7 ran ``signoff run signoff/quincy_hiz.toml -j 8 --record``
on the layout of run top-margin-9, on commit e690d80's scripts, alone on the
machine: SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna,
rebuilt, faults, record), in 1 h 26 min 30 s, with the sign-off process at
14.3 GB. Its figures, against release 1.1's top (run ms-2):

=============================  ==================  ==================
Figure                         Release 1.1         top-signoff-7
=============================  ==================  ==================
Setup at SS                    +4.5 ps             +30.1 ps
Hold at FF                     +5.9 ps             +10.1 ps
Static drop, each rail         1.92%               1.92%
Power at TT, workload          629.4 mW            634.1 mW
Leakage of the top's cells     0.080 mW            0.051 mW
SLVT cells of the top          3,626 (7.0%)        268 (0.5%)
Top's own cells                51,672              51,098
DRC in the windows drawn       0                   0
Mutants (all, control)         29 of 30, 20 of 20  29 of 30, 20 of 20
=============================  ==================  ==================

The records of ``runs/signoff.csv`` for ``quincy_hiz`` are this run's. The
second revision's top, whose layout is this one, was not signed off on it;
its rows were removed, so that the next ``make signoff`` records them.

Excerpt of its log (the verdict lines of the timing, electrical, layout and
power groups):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 656 s
   PASS  slack        36 of 36 items passed, 658 s
   PASS  power        4 of 4 items passed, 733 s
   PASS  lvs          7 of 7 items passed, 1049 s
   PASS  routing      6 of 6 items passed, 2492 s
   PASS  ir           2 of 2 items passed, 4092 s
   PASS  drc          3 of 3 items passed, 5184 s
   SIGNOFF PASS quincy_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The routed layout of run top-margin-9, drawn by ``make pictures``' rule for
the routed top from its ``final.def``:

.. image:: images/top-margin-9-routed.png
   :width: 600
   :alt: routed top of run top-margin-9, release 1.1's floorplan
