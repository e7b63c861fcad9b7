..
   ------------------------------------------------------------------
   clock-balance-1.rst  why the target check's clock balance reads late
   ------------------------------------------------------------------

=====================================================================
Run clock-balance-1: the clock balance of the target check, explained
=====================================================================

1 Question
==========

The target checks give the balance of the top's tree to the slices as the
mean arrival at the top's slice pins plus the slice's own insertion delay,
measured on the slice alone, less the mean arrival at the top's registers.
Flat timing measures the same arrivals with both levels in one session. On
the layout of run top-fp-16 (the own checks of record top-signoff-6) the two
disagree:

==========  ============================  =================================
Corner      Target check, slices less     Flat timing, slices less top
            top                           (from the all-register mean)
==========  ============================  =================================
SS          +6.6 ps                       -2.2 ps
FF          -2.4 ps                       -6.6 ps
==========  ============================  =================================

The flat figure is the flat summary's mean over every ``clk`` register
less the mean over the top's 5,243, scaled by 55,819 / 50,576 to the
slices' registers alone (8 x 6,322 of the 55,819).

2 Run
=====

``scripts/check_targets_clock.tcl`` ran on the slice alone (``final.def``
sha256 44f050b8…, sign-off's extraction of the slice at SS and at FF),
once with the slice's constraints as they are and once with their
``set_driving_cell`` line left out, which puts a BUFx4 cell in front of
every input, the clock ports included. The slice's timing views are
written without that line (``flow/top/slice_views.tcl``), since at the
top the top's tree drives the slice's clock pin.

==========  ======================  ======================  =================
Corner      Slice insertion,        Slice insertion,        Balance without
            BUFx4 at the port       no driving cell         the driving cell
==========  ======================  ======================  =================
SS          189.0 ps                176.6 ps                -5.9 ps
FF          111.9 ps                106.2 ps                -8.1 ps
==========  ======================  ======================  =================

3 Finding
=========

The driving cell of the slice's own constraints adds 12.4 ps at SS and
5.7 ps at FF to the slice's insertion delay as the target check measures
it. With the driving cell the two measures differ by 8.8 ps at SS and
4.2 ps at FF; without it, by 3.7 and 1.5 ps. The rest has
the opposite sign and fits the transition that the top's tree gives at
the slice pin, slower than the ideal edge of a port with no driving cell
and faster than a BUFx4 driving the slice's clock root net.

So flat timing's figure is the one to take: at both corners the slices'
registers are clocked 2 to 7 ps before the top's, and the target check's
balance reads 4 to 9 ps late. The check is not changed in this release:
its balance is measured and not judged (the specification gives it no
figure), and the slice's timing views, which the top's sign-off and hold
repair read, are written without the driving cell already.
