..
   ------------------------------------------------------------------
   interface.rst  ports, transfers, registers and concurrent requests
   ------------------------------------------------------------------

==================================
quincy-hiz interface specification
==================================


1 Overview
==========

quincy-hiz answers block queries from the rasterizer with 4-bit cull masks and
takes tile depth bounds from the backend as updates. It is delivered at two
levels with the same port names. ``hiz_slice`` is one culling slice with
``LANES`` query lanes and one update port. ``quincy_hiz`` is the whole unit,
with eight slices, ``8 * LANES`` query lanes and eight update groups. Both
levels carry the configuration ring.

``L`` stands for ``LANES`` throughout, which is 3. Widths are given as formulas
in ``L`` and as values at ``L`` = 3. The field formats, the cull rule and the address map are given in the
specification, section Addresses and formats. This document gives what is seen
at the ports and registers.

Cycle ``c`` is the ``clk`` period that ends with rising edge ``c``. A transfer
is accepted in cycle ``c`` when the transfer rule of section 5 is met in that
cycle. A result returns in the cycle in which ``result_valid`` is high. Latency
is the result cycle less the acceptance cycle. An earlier request is one
accepted in a cycle with a smaller number.


2 Slice ports
=============

The ports of ``hiz_slice`` are listed below with their widths for any ``L``
and at ``L`` = 3. Every output is driven from a register. Lane ``n`` of a
vector field occupies the bits given in section 4.

==================  ===  ======  ======  ============  ==========================================================
Port                Dir  Width   L = 3   Clock         Description
==================  ===  ======  ======  ============  ==========================================================
``clk``             in   1       1       \-            core clock, 909 ps in ``func``, 10 ns in ``shift``
``rst_n``           in   1       1       ``clk``       core reset, active low, synchronous
``ring_clk``        in   1       1       \-            ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``      in   1       1       ``ring_clk``  ring reset, active low, synchronous
``query_valid``     in   L       3       ``clk``       a query is presented on lane n
``query_ready``     out  L       3       ``clk``       credit of lane n (section 5.2)
``query_surface``   in   2L      6       ``clk``       surface
``query_page``      in   11L     33      ``clk``       page within the slice
``query_block``     in   6L      18      ``clk``       block ``{by, bx}``
``query_func``      in   L       3       ``clk``       0 less test, 1 greater test
``query_z0``        in   24L     72      ``clk``       plane depth at the centre of pixel (0, 0)
``query_dzdx``      in   24L     72      ``clk``       plane slope in x, two's complement
``query_dzdy``      in   24L     72      ``clk``       plane slope in y, two's complement
``query_zmin``      in   24L     72      ``clk``       least depth of the triangle
``query_zmax``      in   24L     72      ``clk``       greatest depth of the triangle
``result_valid``    out  L       3       ``clk``       high for one cycle with each result of lane n
``result_mask``     out  4L      12      ``clk``       bit t set when tile t is culled
``update_valid``    in   1       1       ``clk``       an update is presented
``update_ready``    out  1       1       ``clk``       credit of the update port (section 5.2)
``update_surface``  in   2       2       ``clk``       surface
``update_page``     in   11      11      ``clk``       page within the slice
``update_block``    in   6       6       ``clk``       block ``{by, bx}``
``update_min``      in   96      96      ``clk``       tile minima, tile t at ``[24t+23:24t]``
``update_max``      in   96      96      ``clk``       tile maxima, tile t at ``[24t+23:24t]``
``ring_in_valid``   in   1       1       ``ring_clk``  a packet is presented
``ring_in_ready``   out  1       1       ``ring_clk``  the node takes a packet
``ring_in_op``      in   3       3       ``ring_clk``  operation
``ring_in_slice``   in   4       4       ``ring_clk``  slice field, ``[3]`` all, ``[2:0]`` hop count
``ring_in_addr``    in   8       8       ``ring_clk``  address
``ring_in_data``    in   32      32      ``ring_clk``  data
``ring_out_valid``  out  1       1       ``ring_clk``  a packet is presented to the next node
``ring_out_ready``  in   1       1       ``ring_clk``  the next node takes the packet
``ring_out_op``     out  3       3       ``ring_clk``  operation
``ring_out_slice``  out  4       4       ``ring_clk``  slice field after this node
``ring_out_addr``   out  8       8       ``ring_clk``  address
``ring_out_data``   out  32      32      ``ring_clk``  data, read data filled in by this node
``scan_en``         in   1       1       \-            scan shift enable and test enable of every clock gate, low in ``func``
``scan_in``         in   11      11      see text      chain inputs
``scan_out``        out  11      11      see text      chain outputs
==================  ===  ======  ======  ============  ==========================================================

The slice has 779 pins at ``L`` = 3, 22 of them scan chain pins. Scan chains 0
to 9 of the slice are on ``clk`` and chain 10 is on ``ring_clk``
(``SCAN_CHAINS`` is 11). The chains are stitched by the layout flow, so in the
RTL ``scan_in`` is unread and ``scan_out`` is tied to 0.


3 Top ports
===========

The ports of ``quincy_hiz`` are listed below with their widths for any ``L`` and
at ``L`` = 3. The query and result vectors hold ``8L`` lanes, and the update
vectors hold eight groups.

==================  ===  ==========  ======  ============  ========================================================
Port                Dir  Width       L = 3   Clock         Description
==================  ===  ==========  ======  ============  ========================================================
``clk``             in   1           1       \-            core clock
``rst_n``           in   1           1       async         core reset, active low, synchronized in the top
``ring_clk``        in   1           1       \-            ring clock, asynchronous to ``clk``
``ring_rst_n``      in   1           1       async         ring reset, active low, synchronized in the top
``query_valid``     in   8L          24      ``clk``       lane n presents a query
``query_ready``     out  8L          24      ``clk``       lane n can take a query (section 5.3)
``query_surface``   in   16L         48      ``clk``       as at the slice
``query_page``      in   88L         264     ``clk``       as at the slice
``query_block``     in   48L         144     ``clk``       as at the slice
``query_func``      in   8L          24      ``clk``       as at the slice
``query_z0``        in   192L        576     ``clk``       as at the slice
``query_dzdx``      in   192L        576     ``clk``       as at the slice
``query_dzdy``      in   192L        576     ``clk``       as at the slice
``query_zmin``      in   192L        576     ``clk``       as at the slice
``query_zmax``      in   192L        576     ``clk``       as at the slice
``result_valid``    out  8L          24      ``clk``       high for one cycle with each result of lane n
``result_mask``     out  32L         96      ``clk``       as at the slice
``update_valid``    in   8           8       ``clk``       group k presents an update
``update_ready``    out  8           8       ``clk``       group k can take an update (section 5.3)
``update_surface``  in   16          16      ``clk``       as at the slice
``update_page``     in   88          88      ``clk``       as at the slice
``update_block``    in   48          48      ``clk``       as at the slice
``update_min``      in   768         768     ``clk``       as at the slice
``update_max``      in   768         768     ``clk``       as at the slice
``ring_in_valid``   in   1           1       ``ring_clk``  a packet is presented to the ring
``ring_in_ready``   out  1           1       ``ring_clk``  the ring head takes a packet
``ring_in_op``      in   3           3       ``ring_clk``  as at the slice
``ring_in_slice``   in   4           4       ``ring_clk``  as at the slice
``ring_in_addr``    in   8           8       ``ring_clk``  as at the slice
``ring_in_data``    in   32          32      ``ring_clk``  as at the slice
``ring_out_valid``  out  1           1       ``ring_clk``  a packet returns from slice 7
``ring_out_ready``  in   1           1       ``ring_clk``  the receiver takes the packet
``ring_out_op``     out  3           3       ``ring_clk``  as at the slice
``ring_out_slice``  out  4           4       ``ring_clk``  as at the slice
``ring_out_addr``   out  8           8       ``ring_clk``  as at the slice
``ring_out_data``   out  32          32      ``ring_clk``  as at the slice
``scan_en``         in   1           1       \-            as at the slice
``scan_in``         in   see text    97      see text      chain inputs
``scan_out``        out  see text    97      see text      chain outputs
==================  ===  ==========  ======  ============  ========================================================

The top has 5,529 pins at ``L`` = 3. Lane ``n`` of the top belongs to lane
``n % L`` of slice ``n / L``. Update group ``k`` belongs to slice ``k``. The
ring enters slice 0, passes the slices in order and leaves slice 7.

The scan vectors are ``TOP_OWN_CHAINS + 8 * SCAN_CHAINS`` bits wide, which is
9 + 8 x 11 = 97. Indices 0 to ``TOP_OWN_CHAINS - 1`` (0 to 8) are the top's own
chains, and chain ``c`` of slice ``s`` is at index
``TOP_OWN_CHAINS + s * SCAN_CHAINS + c``, which is ``9 + 11s + c``. The top's
last own chain (8) and the last chain of each slice (``19 + 11s``) are on
``ring_clk``, 9 chains in all, and the other 88 on ``clk``. Both counts are
fixed by the RTL's parameter header.


4 Payload packing
=================

4.1 Lanes and groups
--------------------

A field of width ``w`` for lane ``n`` sits at bits ``[w*n + w - 1 : w*n]`` of
its vector, at both levels. The same rule places update group ``k`` at the top.
The fields of one query lane and one update group are listed below.

===============  =====  ==========================
Field            Width  Lane n (group k) bits
===============  =====  ==========================
``*_valid``      1      ``[n]``
``*_ready``      1      ``[n]``
``*_surface``    2      ``[2n+1 : 2n]``
``*_page``       11     ``[11n+10 : 11n]``
``*_block``      6      ``[6n+5 : 6n]``
``query_func``   1      ``[n]``
``query_z0``     24     ``[24n+23 : 24n]``
``query_dzdx``   24     ``[24n+23 : 24n]``
``query_dzdy``   24     ``[24n+23 : 24n]``
``query_zmin``   24     ``[24n+23 : 24n]``
``query_zmax``   24     ``[24n+23 : 24n]``
``result_mask``  4      ``[4n+3 : 4n]``
``update_min``   96     ``[96k+95 : 96k]``
``update_max``   96     ``[96k+95 : 96k]``
===============  =====  ==========================

A query carries 140 payload bits and an update 211.

4.2 Tiles within a field
------------------------

Within a group's ``update_min`` and ``update_max``, tile ``t`` sits at
``[24t+23 : 24t]``, so at the top tile ``t`` of group ``k`` is at
``[96k + 24t + 23 : 96k + 24t]``. Bit ``t`` of a lane's ``result_mask`` belongs
to tile ``t``. Within ``*_block``, bits ``[5:3]`` are ``by`` and ``[2:0]`` are
``bx``.

4.3 Page ownership
------------------

The rasterizer and the backend send each request on the ports of the slice that
owns its page, with the page's index within that slice. The mapping of screen
pages to slices and page indices is the senders' choice, and both senders must
use the same mapping for each surface. The unit carries no slice number and
makes no check. A request sent to another slice is taken as that slice's page
with the same index.


5 Transfers
===========

5.1 Reset
---------

No port accepts a transfer while the logic behind it is in reset. The query and
update ports of a slice also accept nothing while the residency zero fill runs
after a core reset. The fill writes the 256 residency words one per cycle, and
the ports open when it ends, 256 cycles after the reset ends at the slice.

Both resets are asynchronous at the top's ports and are synchronized there. The
minimum lengths at the top's ports are listed below. Their derivation and the
effect of each reset are given in the specification, section Resets.

==============  ============================  ===================================================
Reset           Minimum low at the top port   Also, from an unknown state such as power-up
==============  ============================  ===================================================
``rst_n``       32 ``clk`` cycles             \-
``ring_rst_n``  6 ``ring_clk`` cycles         falls no later than ``rst_n`` rises
==============  ============================  ===================================================

The minimum of ``ring_rst_n`` holds for a ``clk`` period up to 5/3 of the
``ring_clk`` period. Both clocks must run during either reset. At power-up a
wider overlap is recommended as a margin, ``rst_n`` low until ``ring_rst_n``
has been low for 5 ``ring_clk`` cycles and ``ring_rst_n`` low until ``rst_n``
has been low for 8 ``clk`` cycles, which the benches apply.

The edges from a reset's fall at the top's port to its effects are listed
below, counted on the reset's own clock. One more edge is needed when the port
falls inside the synchronizer's setup window.

==============  ============================================================  ==========================
Reset           Top port outputs low after                                    Slice reset input follows
==============  ============================================================  ==========================
``rst_n``       3 edges: ``query_ready``, ``update_ready``, ``result_valid``  after 4 ``clk`` edges
``ring_rst_n``  3 edges: ``ring_in_ready``, ``ring_out_valid``                after 4 ``ring_clk`` edges
==============  ============================================================  ==========================

With the port falling in cycle ``P``, a transfer presented at the top in
cycles ``P`` to ``P+2`` may still be accepted and is then lost with the rest of
the domain's state. A sender must therefore stop presenting transfers before it
asserts a reset. Results due in cycles ``P`` to ``P+2`` still leave the top
with their masks. No other query accepted before the reset returns a result.
When ``ring_rst_n`` rises, ``ring_in_ready`` is high again after 3
``ring_clk`` edges. With ``rst_n`` rising at the top's port in cycle ``P``,
``query_ready`` and ``update_ready`` are first high in cycle ``P + 262``, one
cycle later when the port rises inside the synchronizer's setup window.
``update_ready`` stays low longer while a ring command waits (section 7.5).

5.2 Credit rule at the slice
----------------------------

The query lanes and the update port of the slice follow the rule below.

1. The slice accepts every transfer presented with ``*_valid`` high in a cycle
   in which it is out of reset and its zero fill has ended.
2. ``*_ready`` is a register. Ready high in cycle ``t`` guarantees acceptance of
   transfers presented in cycles ``t``, ``t+1`` and ``t+2``, as long as the
   slice stays out of reset. A sender that sees ready through one register
   stage may therefore still send.
3. Outside reset and the zero fill, a sender may present a transfer in cycle
   ``u`` only if ready was high in cycle ``u``, ``u-1`` or ``u-2``. A transfer
   presented otherwise breaks the protocol and is flagged by an assertion in the
   slice's testbench.
4. During reset and the zero fill ready is low, and ``*_valid`` is ignored.
   Ready rises in the cycle after the fill ends.

The thresholds that the slice uses are listed below. Each leaves room for the
three transfers that one ready can let in.

=================  ==========  ===============================================================================
Port               Capacity    Ready is high in the next cycle when
=================  ==========  ===============================================================================
``query_*`` lane   4 entries   the lane's queue holds at most 4 - 3 = 1 entry after the cycle
``update_*``       6 slots     at most 6 - 3 = 3 write-buffer slots are in use after the cycle, and no ring command waits
=================  ==========  ===============================================================================

A ring command lowers ``update_ready`` from the cycle in which it starts to
the cycle in which it uses the residency port (section 7.5). Under a steady
flow of updates that is 2 cycles when the command can take a cycle in which the
update pipe holds a sure hit that the command leaves alone, and 5 cycles
otherwise. Query credit does not depend on ring commands.

5.3 Valid and ready at the top
------------------------------

The query lanes and update groups of the top follow the rule below.

1. A transfer takes place in a cycle in which ``*_valid`` and ``*_ready`` are
   both high. The payload is sampled only in that cycle.
2. ``*_ready`` is a register and does not depend on ``*_valid`` in the same
   cycle. It is the slice's ready of the previous cycle. The sender may raise
   or drop valid and change the payload in any cycle.
3. Ready is low during the core reset and until the slice behind the port
   grants credit after its zero fill, one cycle after the slice's ready rises.
4. A transfer accepted at the top is accepted by its slice exactly one cycle
   later, for queries and updates alike. The ordering rules of the
   specification therefore hold at the top's ports with acceptance counted at
   the top.

5.4 Ring ports
--------------

The ring ports follow a valid and ready rule on ``ring_clk`` at both levels. A
packet moves in a cycle in which valid and ready are both high.
``ring_in_ready`` is a register. Once ``ring_out_valid`` is high it stays high,
with the packet unchanged, until the packet is taken. ``ring_in_ready`` is low
and ``ring_out_valid`` is low during the ring reset. In the first cycle after
the ring reset ends at the slices, ``ring_in_ready`` is high. The ring runs at
half rate, so each port takes or presents at most one packet every two
``ring_clk`` cycles. Packets leave ``ring_out_*`` in the order in which they
entered ``ring_in_*``. The sender may raise or drop ``ring_in_valid`` and change
the packet in any cycle. Only a packet that is taken enters the ring. Outside
the resets, ``ring_clk`` may stop while no packet is in the ring.

5.5 Results
-----------

``result_valid`` is high for one cycle with each result, and the mask is valid
in that cycle. Results have no ready, so the receiver takes every result. A
lane returns its results in the order of its requests. The order of results
between lanes is free. A lane can return one result per cycle.


6 Behaviour at the ports
========================

6.1 Query result
----------------

A query's mask is 0 when its surface is disabled, when its page is not held in
the slice's tags, or when it is cancelled (specification, section Forwarding
and cancellation). Otherwise each bit ``t`` follows the cull rule (specification, section
Buckets and the cull rule) against the
stored bounds of tile ``t`` of the block, which are full range until an update
has written the block since its page was allocated. Which updates the query
sees is set by the ordering rules of the specification, section Ordering.

6.2 Update effect
-----------------

Updates take effect in acceptance order. An update to a page held in the tags
writes the bounds of all four tiles of its block. An update to a page not held
in the tags is dropped if the page is not resident, and otherwise allocates the
page at full range, with the victim chosen as the specification states in
section Tags and residency, and then writes its block. An update is processed
whatever the surface enables.

6.3 Latency
-----------

The latencies seen at the ports are listed below. The slice latency of 5
cycles also holds right after allocations and evictions. A query meets a bank
conflict when it requests its bank in a cycle in which the bank is granted to
another requester, or when the query ahead of it in its lane returns its result
5 or more cycles after this query's acceptance at the slice (7 or more at the
top). In the base revision only another lane can take a bank from a query. A
query that misses its page or asks a disabled surface requests no bank, so it
never waits and never makes another requester wait.

==========================================================  ======================================
Path                                                        Cycles
==========================================================  ======================================
Query accepted at the slice to its result at the slice      5 absent bank conflicts, against a bound of 7
Query or update accepted at the top to acceptance at slice  1
Result at the slice to the result at the top                1
Query accepted at the top to its result at the top          the slice latency plus 2
==========================================================  ======================================

No latency bound is specified for a query that meets a bank conflict. The
ordering rules hold whatever the conflicts.


7 Ring
======

7.1 Packet
----------

A packet has the fields below, carried on ``ring_in_*`` and ``ring_out_*``.

=========  =====  ===================================================
Field      Width  Meaning
=========  =====  ===================================================
``op``     3      operation (section 7.3)
``slice``  4      ``[3]`` for every slice, ``[2:0]`` hop count
``addr``   8      register or residency word address
``data``   32     write data, or read data on the way out
=========  =====  ===================================================

7.2 Slice field
---------------

A node applies a packet when ``slice[3]`` is 1 or ``slice[2:0]`` is 0. It hands
such a packet to its core and forwards it only after the core has applied it.
Every other packet is forwarded at once. On forwarding, the node decrements
``slice[2:0]`` by one, modulo 8, and keeps ``slice[3]``, whatever the
operation. The packet therefore leaves slice 7 with the slice field that it had
at slice 0. To address slice ``s`` the sender sets ``slice`` to ``{0, s}``. To
address every slice it sets ``slice[3]``.

7.3 Operations
--------------

The operations are listed below. ``op``, ``addr`` and ``slice[3]`` leave a node
as they came. ``data`` leaves unchanged except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 22 36

   * - op
     - Operation
     - addr
     - data out
     - Effect
   * - 0
     - none
     - ignored
     - unchanged
     - none
   * - 1
     - configuration write
     - 0
     - unchanged
     - the enables take ``data[3:0]``, and a write to any other address is ignored
   * - 2
     - configuration read
     - 0
     - ``{28'b0, enables}``, and 0 at any other address
     - none
   * - 3
     - residency word write
     - word
     - unchanged
     - the word takes ``data``, and the tags of its 32 pages are invalidated
   * - 4
     - residency word read
     - word
     - the word
     - none
   * - 5
     - clear surface
     - surface in ``[1:0]``
     - unchanged
     - every tag of surface ``addr[1:0]`` is invalidated
   * - 6, 7
     - reserved
     - ignored
     - unchanged
     - none

A residency word write and a clear cancel the requests in flight for the pages
whose tags they invalidate. A residency write invalidates those tags whatever
the bits written, and allocates nothing. A read addressed to every slice is
overwritten by each slice in turn, so ``ring_out_data`` carries slice 7's value.
A packet with ``op`` 0, 6 or 7 is forwarded at once by every node, whatever its
slice field, and never reaches a core.

7.4 Registers
-------------

The registers that the ring reaches in each slice are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 46 20

   * - Register
     - addr
     - ops
     - Bits
     - Reset
   * - Configuration
     - 0
     - 1, 2
     - ``[3:0]`` enable of surfaces 0 to 3, ``[31:4]`` read as 0
     - 0, every surface disabled
   * - Unused
     - 1 to 255
     - 1, 2
     - writes ignored, reads return 0
     - \-
   * - Residency word ``w``
     - 0 to 255
     - 3, 4
     - bit ``i`` is 1 when page ``{w[5:0], i}`` of surface ``w[7:6]`` is resident
     - 0, filled after every core reset

An enable of 1 lets queries to its surface be answered. A residency bit of 1
marks the page resident, so updates to it can allocate.

7.5 When a command takes effect
-------------------------------

A slice applies a command at one point between two of its updates, after its
core reset and zero fill have ended. The command lowers ``update_ready`` and
uses the residency port in the first cycle in which the update pipe's U1 stage
is empty or holds a sure hit on a page that the command leaves in the tags. A
sure hit is an update that hits the tags and skips its residency read
(specification, section Update pipe). A residency write of that page's word or
a clear of its surface waits on. The command changes tags and configuration in
the next cycle, in which the U2 stage is empty or holds that hit. The updates
accepted before that point take effect before the command, and every later
update after it. That point lies after the packet is taken on the slice's
``ring_in_*`` and before it is presented on its ``ring_out_*``. At the top, the
point lies between the packet's transfer on the top's ``ring_in_*`` and on its
``ring_out_*``. A slice applies its commands in ring order. Commands addressed
to every slice take effect in each slice at its own point, with no order
between slices.


8 Concurrent requests
=====================

The tables below give the outcome wherever two requests can meet on one block,
bank, set, frame or the residency RAM, or state that the order is free. They
apply the ordering rules of the specification, section Ordering. Before and
after refer to acceptance cycles at the slice ports, or at the top's ports for
the top, and to a command's point of effect (section 7.5).

8.1 One block
-------------

Requests that meet on one block (same surface, page and block) have the outcomes
below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Update U, then query Q in a later cycle
     - Q sees U's bounds. This holds while U waits for its bank, in the cycle of U's write and in the cycles after it (DR-1), and also when U allocates the page in the cycle of Q's tag lookup.
   * - Query Q in the same cycle as update U, or before it
     - Q sees the bounds before U or after U. The order is free (DR-7).
   * - Update U, then update V
     - The block keeps V's bounds, and V cancels U if U is still buffered. A query after V sees V's bounds. A query after U and no later than V sees U's or V's bounds.
   * - Queries on different lanes, in any cycles
     - Each is answered on its own. They meet only on the bank.

8.2 One bank
------------

Requests that meet on one bank in one cycle have the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Queries of two or more lanes
     - One is granted and the others wait. The lanes take turns, the lane after the winner leading next. The pointer moves after every lane grant, contended or not, and holds in every other cycle. Which lane goes first after a core reset is free. Each waiting query meets a bank conflict.
   * - Queries and the head of the write buffer
     - In the base revision a query wins and the update waits, with no bound under query traffic. The update is granted in a cycle in which no lane requests the bank. In the second revision an update that has requested its bank in four cycles without a grant wins in the next cycle. Every result follows the ordering rules whichever wins.

8.3 One set
-----------

Requests that meet on one tag set (same ``page[2:0]``, any surface) have the
outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Update that misses, to a resident page
     - The page takes the lowest-numbered invalid way. In a full set it takes the way named by the set's round-robin pointer, which then advances. The victim's bounds are lost.
   * - Update that misses, to a non-resident page
     - The update is dropped. Tags, pointer and bounds stay as they were, so queries to the resident pages of the set still cull (DR-3).
   * - Updates that miss in consecutive cycles
     - Each decision uses the tag state left by the updates before it. A later update sees the way taken and the pointer moved by an earlier one.
   * - Two updates to one new page
     - The first decides the allocation. The second writes its block if the page was allocated, and is dropped otherwise.
   * - Query to page P after the update that allocated P
     - The query sees full range in every block of P, except blocks written by updates accepted before the query.
   * - Query to a victim page after the evicting update
     - The mask is 0.
   * - Query to a victim page no later than the evicting update
     - The mask follows the victim's bounds, or is 0. The order is free.
   * - Query that misses, to a resident page or not
     - The mask is 0. Nothing is allocated and the set is unchanged (DR-13).

8.4 One frame
-------------

Requests that meet on one frame have the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Update W to page P still in flight, then an update that evicts P
     - W's bounds are never seen. If W is still buffered when the allocation commits, it is cancelled and writes nothing, sets no block-valid bit and forwards to no query (DR-2). If W's write falls on the same edge as the allocation, the row clear wins and the block reads full range. The frame holds full range for the new page, apart from the new page's own updates.
   * - Update W to page P still in flight, then a residency write covering P or a clear of P's surface
     - W is cancelled if it is still buffered, and queries to P after the command's point return 0 (DR-2).
   * - Query to P in flight when P loses its frame
     - The mask follows P's bounds or is 0. The order is free, because the request that removed P came later.

8.5 The residency RAM
---------------------

Requests that meet on the residency RAM have the outcomes below. An update
reads its residency word only when it is not a sure hit, that is on a tag miss
or on a hit to a frame that is being evicted or invalidated, and uses the bit
only on a tag miss. Queries never read it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Ring residency command during the zero fill
     - The command waits until the fill has ended, so the fill never overwrites it (DR-14).
   * - Ring residency command and update misses
     - The command lowers ``update_ready`` and uses the residency port in the first cycle in which no update reads it and the update in U1, if any, is not on a page that the command covers. Updates before its point use the old word and updates after it use the new word. Updates in every cycle do not hold it off, because the lowered ready stops them within the credit window (DR-14).
   * - Update that misses, to a page of a word being written
     - The update falls on one side of the command's point. Which side is free while the packet is in the slice's node.

8.6 Ring commands and traffic
-----------------------------

Ring commands meet traffic with the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two commands to one slice
     - They take effect in ring order.
   * - Configuration write and queries
     - A query whose window, from acceptance to result, contains the command's point sees the old or the new enables. A query that returns before the point sees the old enables, and one accepted after it sees the new.
   * - Residency write or clear, and queries
     - A query whose window contains the point sees the state before or after the command. A query accepted after the point to an invalidated page returns 0.
   * - Clear, and updates to that surface
     - Updates before the point are lost with the tags. Updates after it allocate again if their page is resident.
   * - Residency read, and updates
     - The read returns the word as it stands at the command's point.
