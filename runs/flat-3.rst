..
   ------------------------------------------------------------------
   flat-3.rst  flat timing with every path judged
   ------------------------------------------------------------------

==============================================
Run flat-3: flat timing with every path judged
==============================================

1 Cause
=======

Run flat-1 judged only the paths between registers and reported the port
paths. At FF, in both modes, three input paths read negative hold, the worst
being -1.3 ps from ``update_page[2]`` and ``update_page[10]``. The ring
inputs read +1.4 ps (``ring_in_addr[1]``) and +2.2 ps (``ring_in_data[9]``).
The top's own sign-off reads +7.8 ps and +8.1 ps on the same paths (run
top-signoff-5).

The worst path runs from ``update_page[2]`` through ``max_length1104``
(``BUFx2_ASAP7_75t_R``) and the hold cell ``hold32340``
(``HB2xp67_ASAP7_75t_R``) to ``update_page_q[2]$_DFF_P_``. Every cell on it
belongs to the top. The two figures differ only in the reference of the
port delay. The constraints take it from the register nearest the mean clock
arrival. On the top's layout the slices are blocks, so that mean covers the
top's 5,243 registers of ``clk``. Flat, it also takes in the slices'
registers, which are clocked earlier than the top's. The chosen register
then moved 9.2 ps earlier, and the input data with it.

2 Change
========

The flat session now reads a copy of the top's constraints (written beside
each report) in which every reference is the top's register nearest the mean
over the top's own registers. It picks the same registers that the top's
sign-off picks at each corner. Every path is judged, port paths included,
and so are pulse width and period. Each mode must have been timed at SS and
FF. The check is ``make flat-timing``.

3 Result
========

Run flat-3 ran on the layouts of record top-route-1 (top DEF sha256
``e520b5c2...``) with sign-off's extraction of both levels, at commit
d647f57. Every session passes, with no negative slack and no failing
endpoint. The table below gives the worst slack in ps of every path and of
the port paths, with run flat-1's hold figures beside them.

=====  ======  ==========  ============  =========  ===========  =================  ===================
Mode   Corner  Setup, all  Setup, ports  Hold, all  Hold, ports  Hold, all, flat-1  Hold, ports, flat-1
=====  ======  ==========  ============  =========  ===========  =================  ===================
func   SS      +32.2       +35.8         +22.1      +33.9        +21.9              +21.9
func   TT      +154.6      +154.6        +12.2      +17.8        +7.8               +7.8
func   FF      +216.3      +216.3        +5.9       +7.8         -1.3               -1.3
shift  SS      +708.7      +708.7        +22.1      +33.9        +21.9              +21.9
shift  TT      +761.5      +761.5        +12.2      +17.8        +7.8               +7.8
shift  FF      +789.4      +789.4        +5.9       +7.8         -1.3               -1.3
=====  ======  ==========  ============  =========  ===========  =================  ===================

The port references are listed below, with the mean arrival over the top's
registers and over every register (ps, midway between early and late).
Both modes take the same ones.

======  ============  ==================================  ========  ========
Corner  Clock         Reference                           Top mean  All mean
======  ============  ==================================  ========  ========
SS      ``clk``       ``slice_reset_n[1]$_DFF_P_``        574.5     563.9
SS      ``ring_clk``  ``head_data_q[1]$_DFFE_PP_``        484.7     472.5
TT      ``clk``       ``query_dzdx_q[226]$_DFF_P_``       453.4     444.0
TT      ``ring_clk``  ``head_op_q[2]$_DFFE_PP_``          380.6     371.2
FF      ``clk``       ``query_dzdx_q[226]$_DFF_P_``       383.4     375.1
FF      ``ring_clk``  ``tail_data_q[30]$_DFFE_PP_``       321.0     313.5
======  ============  ==================================  ========  ========

The closest paths at FF are listed below. The port paths now read the top's
own sign-off figures.

.. code-block:: text

   update_page[2] to update_page_q[2]                          hold +7.8 ps  (flat-1 -1.3)
   ring_in_addr[1] to head_addr_q[1]                           hold +8.1 ps  (flat-1 +1.4)
   slice 0 u_ring.command_data_q[0] to u_resid_ram.u_ram       hold +5.9 ps  (inside the slice)
   slice 0 lane 0 result_mask[2] to result_mask_q[2]           hold +6.5 ps  (slice to top)

4 Failing inputs
================

The check was seen to fail twice. A copy of the constraints outside the
project, with the ring inputs' minimum input delay at -20 ps in place of 0,
was timed at FF in mode func, and the summary over that report and the five
good ones ended as below.

.. code-block:: text

   FAIL  func FF: hold_all_wns_ps -11.9
   FAIL  func FF: hold_port_wns_ps -11.9
   FAIL  func FF: hold_failing 7 endpoints
   FAIL  func FF: hold_port_failing 7 endpoints
   flat_timing: FAIL, 4 findings

The worst of the seven was ``ring_in_addr[1]`` to ``head_addr_q[1]``. A
summary over five of the six reports, without shift at FF, failed with
``no report of shift_FF``.

5 Open
======

The targets check puts the slices' registers 1.2 ps after the top's at SS
(run targets-1). It adds the top's arrival at the slice pins to the slice's
own insertion delay. Flat, the mean over every register lies 10.6 ps before
the top's mean at SS and 8.3 ps at FF, so the slices' registers are clocked
earlier than that sum says.

Hold from a slice output to a top register is closer flat than through the
slice's timing view. At FF the top's sign-off reads +51.9 ps from
``g_slice[0].u_slice/result_mask[2]`` to ``result_mask_q[2]`` and +33.5 ps
at its worst such path (run top-signoff-5), while flat reads +6.5 ps on the
first. The view's clock-to-output at FF (167 to 182 ps for that pin) is
longer than the flat path, so only flat timing judges these paths closely.
