..
   ------------------------------------------------------------------
   flat-4.rst  flat timing with the wires across the slice edges
   ------------------------------------------------------------------

=========================================================
Run flat-4: flat timing with the wires across slice edges
=========================================================

1 Cause
=======

From a slice output to a top register at FF, the top's sign-off reads
+51.9 ps through the slice's timing view on ``result_mask[2]`` of slice 0
and +33.5 ps at its worst such path (run top-signoff-5), where run flat-3
read +6.5 ps on the first. The view's clock-to-output on that pin (167 to
182 ps) looked too long, and the view was taken to be loose by 27 to
45 ps.

The flat path of run flat-3 shows otherwise. The slice's output buffer
``output593`` (``BUFx3_ASAP7_75t_SL``) drives 0.6 fF with a slew of 5 ps,
and the wire to ``result_mask_q[2]`` adds 0.0 ps, yet that net runs about
10 fF inside the slice and 16.6 fF (1.7 kOhm) in the top. The timer keeps
one parasitic network for each net. Read flat, the slice's extraction
annotates the net up to the slice pin, and the top's extraction, read
after it, replaces that network with the top's part, which has no driver
node. The net was therefore timed with its pin loads alone. Every net that
crosses a slice edge was timed this way, 6,232 of them, the clock nets to
the slices' ``clk`` and ``ring_clk`` pins included. The annotation check
did not see it, because it counted the loads of a net at one level of
hierarchy and let loads beyond a slice pin pass.

2 Change
========

Flat timing now writes every net that crosses a slice edge whole, with
the top's part and the slice's part joined at the slice pin
(``scripts/flat_spef_join.py``), and reads that file after both
extractions. The annotation check counts the loads of a net across the
slice pins, and a net with a load but no parasitics stops the run. The
slices' networks are reduced as they are read, and the paths across the
slice edges are searched one slice at a time. A session then peaks at
3.96 to 4.15 million kB.

A first form of the change also reduced the top's networks as they were
read. Those were reduced before the constraints set the 10 fF loads on
the output ports, so the loads were left out: from slice 0 to
``scan_out[17]`` the port's net drove 26.6 fF in place of 36.6 fF, and
its wire delay at FF was 39.9 ps in place of 62.9 ps. The top's networks
and the joined nets are therefore read whole (commit e636871).

3 Result
========

Run flat-4 ran ``make flat-timing`` at commit e636871 on the layouts of
release 1.0 (top DEF sha256 ``e520b5c2...``) with the extraction of both
levels from run ms-1. Every session passes (``flat_timing: PASS, 6 modes
and corners``). The table below gives the worst slack in ps of the paths
across the slice edges, with run flat-3's figures in brackets. The other
figures of run flat-3 are unchanged.

=====  ======  ===============  ===============  =================  ===============  ===============  =================
Mode   Corner  Setup, top to    Setup, slice to  Setup, slice to    Hold, top to     Hold, slice to   Hold, slice to
               slice            top              slice              slice            top              slice
=====  ======  ===============  ===============  =================  ===============  ===============  =================
func   SS      +48.9 (+59.2)    +146.9 (+194.9)  +9052.0 (+9111.1)  +118.2 (+101.3)  +73.8 (+35.5)    +268.1 (+225.0)
func   TT      +243.7 (+248.9)  +350.8 (+386.8)  +9356.5 (+9394.0)  +75.2 (+62.9)    +52.0 (+17.0)    +178.6 (+141.8)
func   FF      +337.0 (+343.5)  +456.7 (+484.9)  +9517.0 (+9545.6)  +48.9 (+40.8)    +33.5 (+6.5)     +127.3 (+94.9)
=====  ======  ===============  ===============  =================  ===============  ===============  =================

In mode shift the hold figures are those of mode func. Setup reads
+2,875.6 (+2,894.4) ps from top to slice and +4,424.5 (+4,462.2) ps from
slice to top at SS.

On the path of section 1 the slice's output buffer now drives 27.2 fF,
and the wire to the top register adds 34.4 ps, with a slew of 116 ps at
its end.

.. code-block:: text

   g_slice[0].u_slice/output593/Y (BUFx3_ASAP7_75t_SL)   27.21 fF   15.87 ps   412.52
   result_mask_q[2]$_DFF_P_/D                   slew 116.38 ps   34.38 ps   446.90
   hold slack                                                      +53.10 ps  (flat-3 +6.51)

The mean clock arrival over every register now lies 6.6 ps (SS) and
5.4 ps (FF) before the mean over the top's own registers, where run flat-3
read 10.6 ps and 8.3 ps, because the clock wires from the top's leaves to
the slice pins now count. Run flat-3 read setup from a top register to a
slice input 10.3 ps too high at SS.

4 The slice's timing view
=========================

Through the view, the same path reads +51.9 ps. The top session reads
the slice pin at 256.5 ps, the view's clock-to-output of 177.2 ps at the
pin's load of 26.95 fF (the view's 9.76 fF for the slice's own wire, and
the top's), and 11.9 ps of top wire. The flat session reaches the slice
register at 354.0 ps, its output buffer at 412.5 ps and the top register
at 446.9 ps: 190.4 ps from the slice pin, against the view's 189.1 ps.

Over all 203 paths from a slice output to a top register, the view's
hold slack at FF lies between 4.0 ps under and 2.2 ps over the flat
figure (0.3 ps under on average), and its setup slack between 1.2 ps
under and 3.5 ps over it. On the 88 paths from a slice output to a scan
output port, its hold slack lies between 2.4 ps under and 1.3 ps over. The worst figures of both agree within 3.2 ps
at SS and FF on the paths of ``clk``, and within 7.4 ps on the ring's
paths between slices, whose period is 10 ns. They are listed below (view,
then flat). The view is therefore right, and it was not changed.

=========================  ================  ================
Worst slack (ps)           SS                FF
=========================  ================  ================
Setup, top to slice        +45.7, +48.9      +335.4, +337.0
Setup, slice to top        +147.1, +146.9    +457.7, +456.7
Hold, top to slice         +119.1, +118.2    +49.7, +48.9
Hold, slice to top         +72.2, +73.8      +33.48, +33.50
Setup, slice to slice      +9044.6, +9052.0  +9513.9, +9517.0
Hold, slice to slice       +269.2, +268.1    +127.8, +127.3
=========================  ================  ================

The other sources of a difference were measured, each smaller than
2 ps on these paths:

- The view holds an early and a late clock-to-output (167.4 and 174.6 ps
  on ``result_mask[2]`` at the least load and a clock slew of 0 ps).
- The view carries no derate: written with and without the 5% derates, it
  is the same file. The top derates the view's arcs by its own 5%, which
  stands for the derate inside the slice (177.2 ps is 0.95 x 186.5 ps).
- The arcs hold the slice's propagated insertion delay and are indexed by
  the slew at the slice's clock pin (7.6 ps at FF in the top).
- The arcs are indexed by the whole load from the slice's own wire on, so
  the constraints' output load of 10 fF does not enter them.
- The view reads the flow's extraction of the slice, 9.76 fF on this net,
  where flat timing reads sign-off's, 10.02 fF.

5 Failing input
===============

The check was seen to fail on a copy of the slice's FF extraction
without the net of ``result_mask[2]``, outside the project. In mode func
at FF the session stopped before timing, at commit e636871:

.. code-block:: text

   flat_timing: the net of g_slice[7].u_slice/output593/Y has no parasitics to load_slew43080/A
   flat_timing: 856 drivers without parasitics, 8 partly
   flat_timing: ERROR 8 nets or loads have no parasitics

A first form of the change, which still counted the loads of a net at one
level of hierarchy, passed on the same copy.

6 Open
======

The target check puts the slices' registers 1.2 ps after the top's at SS
(run targets-1), where flat timing now puts the mean over every register
6.6 ps before the top's mean. The two still disagree, by 7.8 ps at SS,
where run flat-3 read 11.8 ps.

The joined nets take their coupling capacitance to ground, as the timer
does with the two extractions, so crosstalk is not judged flat.

The flat check still finds the port references by the constraints' call
of ``at_mean_arrival``, and would not see a reference set another way.
