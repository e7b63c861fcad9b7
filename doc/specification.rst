..
   ------------------------------------------------------------------
   specification.rst  quincy-hiz design, formats, floorplan and timing
   ------------------------------------------------------------------

========================
quincy-hiz specification
========================


1 Design
========

quincy-hiz is the hierarchical-Z culling unit of a desktop GPU's rasterizer
front end. It keeps conservative depth bounds for every 8x8-pixel tile of the
resident screen area and tells the rasterizer which tiles of a 16x16-pixel block
cannot pass the depth test. It is built in ASAP7 for a core clock of 1.1 GHz at
the SS corner (0.63 V, 100 C).

The unit consists of eight identical culling slices and the top logic that
joins them. Each slice owns one eighth of the screen's 128x128-pixel pages and
holds the bounds of up to 32 of them in eight SRAM banks. The rasterizer sends
block queries, each answered with a 4-bit cull mask. The backend sends updates
that carry the depth bounds of finished tiles. A register ring on its own clock
carries configuration, residency and clears to every slice.

The design is built at the two levels listed below. The slice is hardened once
and placed eight times. The top holds the port registers, the fixed routing of
the update ports to the slices, the head of the ring and the distribution of
clocks, resets and scan.

=====  ==============  =========  ========================================  =========================================
Level  Module          Instances  Cells                                     Macros
=====  ==============  =========  ========================================  =========================================
Slice  ``hiz_slice``           8  25,144 at synthesis (3 lanes)             8 ``fakeram_256x128``, 1 ``fakeram7_256x32``
Top    ``quincy_hiz``          1  10,914 of its own at synthesis (3 lanes)  8 ``hiz_slice``
=====  ==============  =========  ========================================  =========================================

A slice has ``LANES`` query lanes and one update port. ``LANES`` is 3, chosen
by the rule of section 8. Each result covers a block of 256 pixels, so a slice
tests 3 x 256 = 768 pixels per cycle and the unit 8 x 768 = 6,144. At 1.1 GHz
this is 6.8 Tpixel/s, above the 4,096 pixels per cycle and 4.5 Tpixel/s that
set the clock.

The names below are used in every file, constraint and limit of the project.

====================================  ==============================================
Item                                  Name
====================================  ==============================================
Levels                                ``hiz_slice``, ``quincy_hiz``
Core clock                            ``clk``
Ring clock                            ``ring_clk``
Core reset and ring reset             ``rst_n``, ``ring_rst_n`` (both active low)
Modes                                 ``func``, ``shift``
Port groups                           ``query_*``, ``result_*``, ``update_*``, ``ring_in_*``, ``ring_out_*``, ``scan_*``
====================================  ==============================================

The ports of both levels, their packing and their transfer rules are given in
the interface specification. This document gives the formats, the behaviour
behind the ports and the physical plan.


2 Addresses and formats
=======================

2.1 Pages, blocks and tiles
---------------------------

A page is 128x128 pixels and holds 8x8 blocks. A block is 16x16 pixels and
holds four 8x8 tiles. Every request names its block with the fields below. The
page index is local to the slice that owns the page, so no slice number is
carried.

========  ====  ==============================================================
Field     Bits  Meaning
========  ====  ==============================================================
surface      2  one of four depth surfaces
page        11  page within the slice, 2,048 pages for each surface
block        6  ``{by[2:0], bx[2:0]}``, the block's row and column in the page
========  ====  ==============================================================

Pixel coordinates within a block are x and y, each 0 to 15. Tile ``t`` is
numbered ``t = 2*ty + tx`` and covers x from ``8*tx`` to ``8*tx + 7`` and y
from ``8*ty`` to ``8*ty + 7``. Bit ``t`` of a cull mask and field ``t`` of a
stored word or update refer to tile ``t``.

2.2 Depth codes and the plane
-----------------------------

A depth is a 24-bit unsigned code in 0.24 fixed point, with 0 nearest and
0xFFFFFF farthest. A query carries the triangle's plane and depth range in the
formats below.

======  ====================  =====================================================
Field   Format                Meaning
======  ====================  =====================================================
z0      24-bit unsigned       depth at the centre of pixel (0, 0) of the block
dzdx    24-bit two's compl.   depth change for one pixel step in x, LSB of a depth code
dzdy    24-bit two's compl.   depth change for one pixel step in y, LSB of a depth code
zmin    24-bit unsigned       least depth of the triangle
zmax    24-bit unsigned       greatest depth of the triangle
======  ====================  =====================================================

The plane depth at the centre of pixel (x, y) is ``z0 + x*dzdx + y*dzdy``. It is
computed exactly in signed arithmetic of at least 30 bits. The largest
magnitude is below 2^24 + 30 x 2^23, which is less than 2^29, so 30 bits
never overflow.

2.3 Query tile bounds
---------------------

For each tile the lane finds ``pmin`` and ``pmax``, the least and greatest plane
depth over the tile's 64 pixel centres. The plane is linear, so the four corner
centres (x in {``8*tx``, ``8*tx + 7``}, y in {``8*ty``, ``8*ty + 7``}) give both.
The tile bounds are then ``tmin = max(pmin, zmin)`` and ``tmax = min(pmax,
zmax)``, and each is clamped to the range 0 to 0xFFFFFF. The query buckets are
``qminb = tmin >> 8`` and ``qmaxb = tmax >> 8``. If ``zmin`` exceeds ``zmax``, or
``tmin`` exceeds ``tmax`` after the clamp, the bounds are still computed as
written.

2.4 Buckets and the cull rule
-----------------------------

A stored bound is the upper 16 bits of a 24-bit depth, a bucket of 256 codes.
An update stores ``minb = min_t >> 8`` and ``maxb = max_t >> 8`` for each tile.
Full range is ``minb`` 0 and ``maxb`` 0xFFFF, and it culls nothing.

A tile is culled only when the buckets differ strictly. With the less test
(``func`` 0) tile ``t`` is culled when ``qminb > smaxb``. With the greater test
(``func`` 1) it is culled when ``qmaxb < sminb``. A mask bit of 1 means that no
fragment of the tile can pass. Truncating both the query and the stored depths
to buckets, and then demanding a strict difference, rounds both bounds outward
and needs no carry at 0xFFFFFF.

The cases below show the rule at the bucket edges and at both ends of the code
range.

=======  ============  =============  =================  ======
Test     Stored        Query          Buckets            Culled
=======  ============  =============  =================  ======
less     max 0x1000FF  tmin 0x100100  0x1001 > 0x1000    yes
less     max 0x1000FF  tmin 0x1000FF  0x1000 = 0x1000    no
less     max 0xFFFFFF  tmin 0xFFFFFF  0xFFFF = 0xFFFF    no
greater  min 0x000100  tmax 0x0000FF  0x0000 < 0x0001    yes
greater  min 0x000000  tmax 0x000000  0x0000 = 0x0000    no
=======  ============  =============  =================  ======

2.5 Stored word
---------------

A bank word holds one block, 32 bits for each tile, as listed below.

===============  =====================
Bits             Field
===============  =====================
32t+15 : 32t     ``minb`` of tile t
32t+31 : 32t+16  ``maxb`` of tile t
===============  =====================

An update writes the whole word. A block whose block-valid bit is clear reads
as full range in every tile.

2.6 Address map
---------------

The tag array has 8 sets of 4 ways. A set and a way together name one of 32
frames, and a frame holds the 64 blocks of one page. The frame is a 5-bit
number whose bit order the RTL chooses. It is not visible at any port. A block
is placed in bank ``bx ^ by`` so that the eight blocks of any page row or page
column lie in eight different banks. The addresses are formed as follows.

==============  ==============================  ======
Item            Formed as                       Range
==============  ==============================  ======
Set             ``page[2:0]``                   0-7
Tag             ``{surface[1:0], page[10:3]}``  10 bits
Bank            ``bx ^ by``                     0-7
Bank word       ``{frame[4:0], by[2:0]}``       0-255
Residency word  ``{surface[1:0], page[10:5]}``  0-255
Residency bit   ``page[4:0]``                   0-31
==============  ==============================  ======

A bank has 256 words, which is 32 frames of 8 block rows. Within one frame and
one row ``by``, the bank holds the single block whose column is ``bank ^ by``.

The residency RAM holds one bit for each of the 4 x 2,048 pages, 8,192 bits in
256 words of 32. A bit of 1 marks a resident page. The RAM is filled with zeros
after every core reset, so every page starts non-resident. One residency word
covers 32 pages of one surface, four in each set.


3 Slice
=======

3.1 Units
---------

The slice holds the units below, one module per file. SRAMs, clock gates and
synchronizers sit behind wrappers.

====================  ===================  ==============================================
Unit                  Module               Work
====================  ===================  ==============================================
Query lane (x 3)      ``hiz_query_lane``   input queue, plane to tile bounds, forwarding match, compare, result
Tag and residency     ``hiz_tag``          32 tags in flops, allocation, block-valid bits, residency, ring commands, zero fill
Bank crossbar         ``hiz_bank_xbar``    one arbiter per bank, address issue, read-data select
Update pipe           ``hiz_update_pipe``  acceptance, write buffer of 6 slots, bank requests
Ring node             ``hiz_ring_node``    ring-clock packet stage, handshake to the core
Bank wrapper          ``hiz_bank_ram``     ``fakeram_256x128``
Residency wrapper     ``hiz_resid_ram``    ``fakeram7_256x32``
Clock gate wrapper    ``hiz_clock_gate``   ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``
Synchronizer wrapper  ``hiz_sync``         two-flop synchronizer, width by parameter
====================  ===================  ==============================================

3.2 Query lane
--------------

A lane accepts one request per cycle. A query accepted in cycle ``t`` returns
its result in cycle ``t+5``, also right after allocations and evictions, against
the bound of 7 cycles. The stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Stage
     - Cycle
     - Work
   * - Input queue
     - edge ``t``
     - A head register and three entries. The queue keeps the 16-bit bucket
       of the range bound that the test uses (``zmin`` for the less test,
       ``zmax`` for the greater test) instead of the 24-bit value.
   * - Q1
     - ``t+1``
     - Tag lookup, which also takes the update decided in U2 in this cycle
       and a ring command being applied (section 3.8). Plane terms
       ``z0 + {0, 7, 8, 15} x dzdx`` and ``{0, 7, 8, 15} x dzdy``, each a
       sum of at most three operands. One bank-request flop for each bank.
   * - Q2
     - ``t+2``
     - Bank grant, and address and enables to the bank. The block-valid bits
       of this block in all 32 frames are taken in the cycle of the grant.
       The query is cancelled if its frame is evicted or invalidated. The
       four tile corner sums.
   * - Q3
     - ``t+3``
     - SRAM read and 8:1 select of the stored maximum (less test) or minimum
       (greater test). Match against the write buffer on frame and block.
       The frame's block-valid bit is picked. The tile bound is clamped to
       the query range, on buckets.
   * - Q4
     - ``t+4``
     - A forwarded word replaces the word read. Compare. The mask is 0 for a
       miss, a cancelled query or a block at full range.
   * - Result
     - ``t+5``
     - ``result_valid`` and ``result_mask`` registers at the port.

Only the bound that the test uses is computed. Clamping on buckets gives the
same result as section 2.3, because the shift by 8 keeps the order of depths.
A lane stalls only in Q2, when it loses its bank, and its queue holds what
arrives meanwhile. Results leave a lane in request order.

A query takes the block-valid bit of its block, and reads its bank word, in
the cycle in which its read is granted and in no earlier cycle. A write that
lands before the grant is seen in both, and one that lands later is still in
the write buffer at Q3. This holds for any grant function, so the second
revision keeps it (section 13).

3.3 Update pipe
---------------

The update pipe accepts one update per cycle and never stalls. The steps of an
update accepted in cycle ``a`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Step
     - Cycle
     - Work
   * - Accept
     - edge ``a``
     - The update takes the next write-buffer slot in order. The buckets of
       its bounds are stored from the port.
   * - U1
     - ``a+1``
     - Lookup against the committed tags. The residency word at
       ``{surface, page[10:5]}`` is read only when the update is not a sure
       hit.
   * - U2
     - ``a+2``
     - Compare with the tags left by the previous update and take the
       residency bit. Decide hit, allocate (lowest free way, else the
       round-robin victim) or drop. Commit the tag, clear the frame's 64
       block-valid bits, and cancel the buffered writes and the queries in
       flight on the frame. Fill in the slot's frame and live bit.
   * - Head
     - ``a+3`` on
     - The request and address flops are prepared a cycle ahead. The slot
       writes the whole word when its bank is granted and sets the block's
       block-valid bit.

An update in U1 is a sure hit when it hits the committed tags, the U2 eviction
of the same cycle does not take that way, and no command being applied removes
its page. A sure hit still hits in U2, so it needs no residency bit and skips
the read. Every other update (a miss, or a hit on a frame that is being evicted
or invalidated) reads its residency word in U1. The U2 decision is the same in
both cases.

A slot becomes live, and may request its bank or forward, only on the edge
that ends its U2 cycle, when the decision is known. A dropped or cancelled
update leaves a slot that is not live and writes nothing. A newer update to the same word cancels the older
buffered one, so at most one live slot matches any word.

3.4 Write buffer
----------------

The write buffer has 6 slots, and there is no input queue in front of it. An
update takes its slot when it is accepted, so the credit counts slots only and
no accepted update waits where forwarding does not search. The credit rule of the interface specification
lets a sender present a transfer up to two cycles after it last saw ready, so
``update_ready`` is high only while at most 6 - 3 = 3 slots are in use after
the cycle. In a steady flow of one update per cycle, each update holds its slot
from its acceptance until its write at ``a+3``, so three slots are in use. With
4 slots ready would be high only at one slot in use, and one update per cycle
could not be sustained. Six slots is the least that sustains it.

A slot that is not live leaves the head in one cycle without a bank request,
from ``a+3`` on, as a granted write does, and counts as in use until then.

3.5 Bank arbitration
--------------------

Each bank has its own arbiter. In one cycle it takes the requests of the lanes
and of the write-buffer head, grants one, and drives the winner's address,
``ce_in`` and ``we_in`` to the bank. In the base revision a query always wins
over the update (``update_win = update_req & ~lane_any``), and the lanes share a
bank through a rotating pointer, with the lane after the winner leading next.
The pointer moves after every lane grant, contended or not, and holds in every
other cycle.
Every requester stalls on its own grant signal, so a change of the grant
function (section 13) leaves the stall logic alone. In a cycle in which the
write-buffer head wins the bank (in the second revision, over requesting
lanes), the pointer does not move, and the lane that was first keeps its turn in
the next cycle. Arbitration and issue together take one cycle.

3.6 Ordering
------------

Requests are ordered by the cycle in which the slice port accepts them. The
rules below hold at the slice ports whatever the bank conflicts.

1. A query accepted in cycle t sees the state left by every update accepted
   before cycle t, applied in acceptance order. The state comprises the tags,
   allocations, evictions, drops of non-resident updates, block-valid bits and
   bounds.
2. Each update accepted in cycle t or later may or may not be seen by that
   query, each independently of the others.
3. Updates take effect in acceptance order. Each lookup, allocation and drop is
   decided on the tag state left by every earlier update.
4. A ring command is applied at a point that the slice chooses between two
   updates. A query whose window, from acceptance to result, overlaps that
   point may see the state before or after the command.

The outcome of every pair of requests that can meet on one block, set, frame,
bank or the residency RAM is listed in the interface specification, section
Concurrent requests.

3.7 Forwarding and cancellation
-------------------------------

The update pipe keeps each accepted update in its write buffer until its write.
Each lane takes its match in Q3 against the live slots on frame and block, and
at Q4 a match replaces the word read and counts as block-valid. Matching on the
frame is enough, because every slot of a frame that changes page is cancelled.

No retired-write registers are needed. The match is taken in Q3, the cycle
after the read is issued in Q2. An update whose write the read did not see
writes in Q2's cycle or later, so it is still in the buffer when Q3 looks. A
register at the bank outputs would need the match to stay in that cycle, with
the matched word carried one stage further to the compare. A match taken with
the delayed read data would miss a write that landed and freed its slot in
between, and would need a retired-write register for one cycle. The pipeline
model shows both (section 14.2, counterexample D).

Every request in flight carries its frame. Three events cancel the requests in
flight for the pages that lose their tag:

- the commit of an allocation in U2, for the victim page,
- a residency word write, for the 32 pages that the word covers,
- a surface clear, for every page of that surface.

A cancelled update writes nothing, sets no block-valid bit and forwards to no
query. A cancelled query returns a mask of zero.

3.8 Tags and residency
----------------------

A lookup compares the four tags of the request's set. On a hit the block reads
its bank word, or reads as full range when its block-valid bit is clear. The
block-valid bits are 32 x 64 flops, set by update writes and cleared by
allocation.

Only updates allocate. A query that misses returns a mask of zero without
reading residency, and so does a query to a disabled surface. Allocating for a
query would evict a page with real bounds to hold full range.

Every allocation is decided and committed in its one U2 cycle, so no
allocation register is needed. If the page is not resident, the update is
dropped and nothing changes: a later lookup of the page misses, and the
victim keeps its tag and its bounds. If it is resident, the victim is the set's
lowest-numbered invalid way, or, when every way is valid, the way named by the
set's round-robin pointer. The pointer is 2 bits for each set, resets to 0 and
advances by one after each eviction that it chose. A victim is taken only when
the residency bit is 1. The victim's tag is replaced and the frame's 64
block-valid bits are cleared, which is full range. Clears and residency writes
make ways invalid and leave the pointers as they are.

The U2 decision is committed at the end of its cycle. A query accepted in the
cycle after the update has its Q1 lookup in that U2 cycle, so Q1 takes the
decision directly: the page that U2 allocates hits, the victim page misses,
and a page that U2 drops misses. A ring command being applied is taken in the
same way. Later queries see the committed tags. Misses in consecutive cycles
are decided one a cycle in U2, each against the tags left by the one before,
so no update waits in U1.

A write of the buffer head and an allocation of the same frame can fall on one
edge. The row clear then wins, and the block reads full range. The write
belongs to the page that lost the frame and would otherwise leave its bound in
the new page.

A page enters the tags only when resident, and a residency write removes the
tags of every page it covers. Every page held in the tags is therefore
resident. Only the update pipe, the zero fill and the ring use the residency
RAM, at most one access per cycle, so residency never holds up a query.


4 Ring and configuration
========================

4.1 Ring
--------

The ring is a chain of packet registers on ``ring_clk``. The top's ring head
feeds slice 0, each slice feeds the next, and slice 7 feeds the top, which
returns the packet on ``ring_out_*``. Each slice has one packet register in its
``hiz_ring_node``. A packet holds an operation, a slice field, an address and 32
data bits. The operations write and read the configuration register, write and
read residency words, and clear the tags of one surface. A node hands a packet
addressed to its slice with operation 1 to 5 to the core and forwards it only
after the core has applied it. Operations 0, 6 and 7 and packets for other
slices pass at once and never reach the core. The ring runs at half rate, one
packet every two ``ring_clk`` cycles in each stage. Packets leave the ring in
the order in which they entered it. The packet fields, the operation codes and
the slice field rule are given in the interface specification, section Ring.

4.2 Handshake to the core
-------------------------

``hiz_ring_node`` owns every path between the clocks. It passes a packet to the
core domain through a four-phase level handshake. The request
(``ring_req_q``) crosses to ``clk`` and the acknowledge (``core_ack_q``) to
``ring_clk``, each through a two-flop ``hiz_sync``. The steps are listed below.

====  =====  ======================================================================
Step  Side   Action
====  =====  ======================================================================
1     ring   The node takes the packet and raises the request in the same cycle.
2     core   Two ``clk`` edges later the request is seen, the packet is copied and ``cmd_valid`` rises.
3     core   The core applies the command and pulses ``cmd_done``. The node stores ``cmd_rdata`` and raises the acknowledge.
4     ring   Two ``ring_clk`` edges later the acknowledge is seen and the request dropped.
5     core   Two ``clk`` edges later the low request is seen and the acknowledge dropped.
6     ring   Two ``ring_clk`` edges later the low acknowledge is seen. A read takes the stored read data into the packet, and ``ring_out_valid`` rises.
====  =====  ======================================================================

The read data is taken after the acknowledge falls, not when it is first seen.
The packet is stable while the request is high, and the stored read data is
stable from the acknowledge until the next command is answered, so neither
needs a synchronizer. The copy is enabled by the synchronized request and the
read data is taken under the synchronized acknowledge.

The core can take longer than a ring cycle to apply a command, during the
zero fill or while it waits for a free update lookup. If the request falls
while a copied command is being applied, the command was withdrawn by a ring
reset. The core still applies it, but the node raises no acknowledge for it
and returns to idle. After a ring reset the node takes no packet until it sees
the acknowledge low. A request therefore never meets an acknowledge that
belongs to an earlier command. Every operation gives the same result when
applied twice, so a command applied again after a core reset does no harm.

Inside the slice the node meets the core with the signals below, all on
``clk``.

=============  ====  =====  ===============================================================
Signal         Dir   Width  Meaning
=============  ====  =====  ===============================================================
``cmd_valid``  out       1  high from the cycle the core-side copy holds a packet until ``cmd_done``
``cmd_op``     out       3  operation, stable while ``cmd_valid`` is high
``cmd_addr``   out       8  address
``cmd_data``   out      32  write data
``cmd_done``   in        1  one-cycle pulse when the core has applied the command
``cmd_rdata``  in       32  read data, sampled with ``cmd_done``
=============  ====  =====  ===============================================================

Directions are those of the node.

4.3 Command timing in the core
------------------------------

The core takes a command only after its reset and the residency zero fill have
ended. The command first lowers ``update_ready`` and waits for a cycle in which
U1 is empty or holds a sure hit (section 3.3) on a page that the command leaves
in the tags. A command that covers the page of the update in U1, a residency
write of its word or a clear of its surface, waits on. The command uses the
residency port in that cycle, and applies its tag and configuration changes in
the next cycle, in which U2 is empty or holds that hit. The command therefore
falls exactly between two updates. Updates that the credit window still lets
in pass U1 first, so the wait is a few cycles even when an update arrives in
every cycle. Under a steady flow of updates, ``update_ready`` is low for 2
cycles for a command that finds such a sure hit, and for 5 cycles otherwise.
``cmd_done`` is a one-cycle pulse.

4.4 Configuration
-----------------

The configuration register holds one enable for each surface and resets to all
disabled. The enables gate queries only. A query to a disabled surface returns
a mask of zero, and updates are processed whatever the enables.


5 Top
=====

The top takes every input port in a single register, drives every output port
from a register, and passes each slice's credit on. Its ``query_ready`` and
``update_ready`` registers take the slice's ready of the previous cycle, and a
transfer is registered for the slice only when valid and the registered ready
are both high. Every transfer accepted at the top reaches its slice exactly
one cycle later, for queries and updates alike. A slice ready of cycle ``t``
lets the top accept in cycle ``t+1``, and the slice sees that transfer in
``t+2``, inside its credit window. An update accepted at the top before a
query is therefore accepted by the slice before that query, which carries the
ordering rules of section 3.6 to the top's ports. Results return through one
register stage.

Query lane ``n`` belongs to slice ``n / 3`` and update group ``k`` to slice
``k``. The update routing is fixed. A crossbar would let an update wait at the
top behind another port while later queries passed it.

The spine run closes in one cycle at placement (section 11.3), and no column
register is built. A register of W cycles at the columns, on the transfers and
on the ready alike, would lengthen the credit window of every port from 3 to
3 + 2W cycles. The write buffer must hold the 3 slots in use in a steady flow
(section 3.4) and one window of arrivals, 6 + 2W slots, and each lane queue its
1 steady entry and one window, 4 + 2W entries. The thresholds of the interface
specification, section Credit rule at the slice, stay as they are. For W = 1
the ready that the top sees is two cycles old, transfers arrive in cycles
``t`` to ``t+4``, and 8 slots and 6 entries are needed.

The ring head sits at the northwest corner. It registers ``ring_in_*``, launches
packets into slice 0 and returns the packets from slice 7 on ``ring_out_*``.


6 Resets
========

6.1 Structure
-------------

The top synchronizes ``rst_n`` on ``clk`` and ``ring_rst_n`` on ``ring_clk``
once each, through ``hiz_sync``. Each reset then passes two registers and
reaches every slice from a register of its own. The top's registers that feed
the slices take each reset one stage earlier than the slices, so that their
outputs are idle in exactly the cycles in which the slices' reset inputs are
low. The ready and valid registers at the top's ports take it straight from
the synchronizer, one stage earlier again, so that no port offers a transfer
while the register behind it is in reset. The delays from the ports are listed
below, counted in edges of the reset's own clock after the port falls. One more
edge is needed when the port falls inside the synchronizer's setup window.

==============  ============================================================  ==========================
Reset           Top port outputs low                                          Slice reset input follows
==============  ============================================================  ==========================
``rst_n``       ``query_ready``, ``update_ready``, ``result_valid``, 3 edges  4 ``clk`` edges
``ring_rst_n``  ``ring_in_ready``, ``ring_out_valid``, 3 edges                4 ``ring_clk`` edges
==============  ============================================================  ==========================

With the port falling in cycle ``P``, the top's port outputs are low from cycle
``P+3`` and the slices are in reset from cycle ``P+4``. A transfer presented at
the top in cycles ``P`` to ``P+2`` can still be accepted, and is then lost with
the rest of the domain's state, so a sender must stop presenting transfers
before it asserts a reset. When ``ring_rst_n`` rises, ``ring_in_ready`` is high
again after 3 ``ring_clk`` edges, and a packet taken then reaches slice 0 after
the slices' ring reset has ended. When ``rst_n`` rises, the top's ready follows
the slices' credit, which stays low until the zero fill has ended.

The slices take both resets as synchronous inputs. All logic is reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. A
registered output at a slice port takes its reset value one cycle after the
reset input falls. A clock-gated register that has a reset value has its gate
enabled while its domain is in reset.

No port accepts a transfer while the logic behind it is in reset, and the top
never presents a transfer in a cycle in which a slice's reset input is low. The
query and update ports also refuse transfers until the residency zero fill has
ended.

6.2 Core reset alone
--------------------

A core reset with the ring running has the effects below, with ``rst_n``
falling at the top's port in cycle ``P``.

- The input queues, pipelines and write buffer are emptied. Results due in
  cycles ``P`` to ``P+2`` still leave the top with their masks. No other query
  accepted before the reset returns a result.
- Every tag and block-valid bit is cleared and the round-robin pointers return
  to 0.
- In the second revision the head's wait counter returns to 0.
- The surface enables return to all disabled.
- After the reset ends, the slice writes zeros to all 256 residency words, one
  word per cycle. It grants no credit at the query and update ports until the
  fill has ended, and ``query_ready`` and ``update_ready`` at the top rise one
  cycle after the slice's.
- The core side of the handshake returns to idle with the acknowledge low and
  no copy held. The ring keeps running, and the packets for the slice wait in
  its node.

A command applied before the reset does not survive it. The effect on a command
in the handshake depends on the step it has reached, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step at the reset
     - Outcome
   * - Request not yet seen, or copy held
     - The copy is dropped. The request is still open when the reset ends, so
       the command is applied after the zero fill.
   * - Command applied, acknowledge raised
     - If the node saw the acknowledge before the reset took it down, the
       packet is forwarded with the read data of that application and is not
       applied again. Otherwise the request is still open and the command is
       applied again after the zero fill.
   * - Request dropped, or packet passed on
     - No effect on the packet. Its read data is that of the application
       before the reset.

6.3 Ring reset alone
--------------------

A ring reset with the core running has the effects below.

- Every packet register of the ring, in the top and in the slices, is emptied,
  and the packets in the ring are lost. ``ring_in_ready`` and
  ``ring_out_valid`` are low during the reset.
- A command that the core has copied is still applied once, without an
  acknowledge. A command whose request the core has not yet seen is not
  applied.
- The core state (tags, bounds, residency, enables) is unchanged, and queries
  and updates go on.
- After the reset each node takes no packet until it sees the acknowledge low.
  In the first cycle after the reset ends at the slices, ``ring_in_ready`` is
  high and a packet is taken.

6.4 Both resets and power-up
----------------------------

With both resets asserted together, every effect of sections 6.2 and 6.3 takes
place. The first ring command is applied after the zero fill.

A node can hold a request from before the resets, or, from an unknown state,
what looks like one. The core copies a request only after its zero fill has
ended, so the ring reset must reach the node before then. With both resets
falling together at their minimum lengths, the ring reset reaches the nodes at
about 38 ns and the core leaves reset at about 33 ns, and the fill of 256
cycles, about 233 ns, keeps the copy well behind the ring reset. The ring reset
takes at most about 40 ns from the port to the nodes, so at power-up
``ring_rst_n`` must fall no later than ``rst_n`` rises. Each reset is also held
for its own minimum length, and both clocks must run during either reset. The
benches hold a wider overlap at power-up, ``rst_n`` low until ``ring_rst_n``
has been low for 5 ``ring_clk`` cycles and ``ring_rst_n`` low until ``rst_n``
has been low for 8 ``clk`` cycles, which is recommended as a margin.

6.5 Minimum lengths
-------------------

Each reset alone must be held low at the top's port for at least the length
below.

==============  =======================  ======  ============================================
Reset           Minimum                  Needed  Derivation
==============  =======================  ======  ============================================
``rst_n``       32 ``clk`` cycles        27      1 + 2 x T\ :sub:`ring` / T\ :sub:`clk` + 3 at the slice, + 1 at the port
``ring_rst_n``  6 ``ring_clk`` cycles    5       L + 1 at the port, L the least count with L x T\ :sub:`ring` > 3 x T\ :sub:`clk` at the slice: 2 in ``func``, 5 in ``shift``
==============  =======================  ======  ============================================

The core reset must outlast the node's answer to an acknowledge that the reset
took down. The acknowledge register takes its reset value one edge after the
slice's reset input falls. The ring side can still see the acknowledge for two
``ring_clk`` periods after it falls, and then drops the request. The core must
see that drop before its first decision after the reset, which uses the
request of three ``clk`` edges earlier (two synchronizer stages and a setup
window). At the slice this is 1 + 2 x 10 / 0.909 + 3 = 26 ``clk`` cycles, and
the port's own synchronizer adds one, 27 in all. Otherwise the core would copy
a request that is already closed and apply its command a second time after
the node has passed the packet on. The minimum of 32 cycles keeps 5 cycles over
that.

The ring reset must outlast the core's answer to the falling request. The
node's request register takes its reset value at the first ``ring_clk`` edge of
the reset at the slice. The core samples the low request within one ``clk``
period, passes it through its synchronizer in a second and drops the
acknowledge at the edge after that, so the acknowledge is low within
3 x T\ :sub:`clk` of the reset's first edge, plus the registers' delays. The
first stage of the node's synchronizer must take the low acknowledge no later
than the first ``ring_clk`` edge after the reset. The node's first two edges
after a ring reset only raise its ready and take a packet, and from the third
on, with its request raised, it reads the acknowledge, which is then low. An
acknowledge that was raised just before the request fell has then left the
synchronizer, and is not taken for the answer to the new request. So the reset
must cover L edges at the slice, with L x T\ :sub:`ring` > 3 x T\ :sub:`clk`,
and one more at the port, whose synchronizer can take a fall one edge late and
the rise on time. In mode ``func`` 3 x 0.909 ns is under one ``ring_clk``
period, so 2 cycles are needed. In mode ``shift`` both clocks run at 10 ns
with no common phase, and ``clk`` may run a little slower than ``ring_clk``,
so that 3 x T\ :sub:`clk` is just over 3 x T\ :sub:`ring`: 4 edges at the
slice and 5 at the port. The minimum of 6 cycles holds for both modes while
3 x T\ :sub:`clk` stays under 5 x T\ :sub:`ring`, that is for a ``clk`` period
up to 5/3 of the ``ring_clk`` period, less the registers' delays, and leaves
one cycle to spare in mode ``shift``.


7 Clocking, scan and clock gating
=================================

7.1 Clocks
----------

The two clocks below are asynchronous to each other in both modes.

============  =====  ======  ===================
Clock         Mode   Period  Use
============  =====  ======  ===================
``clk``       func   909 ps  core, 1.1 GHz
``clk``       shift  10 ns   scan shift, 100 MHz
``ring_clk``  both   10 ns   ring, 100 MHz
============  =====  ======  ===================

With ``scan_en`` low the unit works as in ``func`` at either ``clk`` period of
the table.

Setup uncertainty is 25 ps and hold uncertainty 8 ps on both clocks. Every path
between the clocks runs inside ``hiz_ring_node``, through a synchronizer or as
packet data that the handshake holds stable. These paths are bounded by a
maximum delay of one ``clk`` period (909 ps) that ignores clock latency, and
have no hold check.

7.2 Scan
--------

Every flop is a scan flop (``SDFH`` cells). A chain keeps to one clock domain
and holds at most about 700 flops, with places left in the ``clk`` chains for
the second revision's wait counter. The chains are stitched by location after the first global
placement. The RTL leaves ``scan_in`` unread and ties ``scan_out`` to 0. Shift
runs at 100 MHz on both clocks, so a full load of 700 flops takes 7 us.

The slice has 11 chains (``SCAN_CHAINS``), chains 0 to 9 on ``clk`` and chain
10 on ``ring_clk``. Its 6,375 flops at three lanes are 6,322 on ``clk``, which
fill the ten ``clk`` chains with 632 to 634 each, and the ring node's 53, which
fill chain 10. Nine ``clk`` chains would hold 702 to 704 flops each, over the
700 that the floorplan check allows, and would leave no place for the second
revision.

The top has 9 chains of its own (``TOP_OWN_CHAINS``), chains 0 to 7 on ``clk``
and chain 8 on ``ring_clk``. Its own flops at three lanes are counted below.

==========================================  ====================  =====
Flops                                       Count                 Total
==========================================  ====================  =====
Query payload                               24 lanes x 140        3,360
Update payload                              8 groups x 211        1,688
Valid                                       24 + 8                32
Ready                                       24 + 8                32
Result                                      24 lanes x 5          120
Reset path on ``clk``                       \-                    11
Own flops on ``clk``                        \-                    5,243
==========================================  ====================  =====

The 5,243 flops fill 8 chains of about 656, and the 109 flops on ``ring_clk``
(98 in the ring head and tail, 11 in the reset path) fill one. The slices'
chains follow the top's own, chain ``c`` of slice ``s`` at index
``TOP_OWN_CHAINS + s x SCAN_CHAINS + c``, which is ``9 + 11s + c``. The top
therefore has 9 + 8 x 11 = 97 chains. Chains 8 and ``19 + 11s`` (``s`` from 0
to 7) shift on ``ring_clk``, 9 chains in all, and the other 88 on ``clk``.

7.3 Clock gating and cells
--------------------------

Clock gates are ``ICGx1`` cells behind ``hiz_clock_gate``, with the test enable
on ``scan_en``. They gate the lane and update payload registers, the
block-valid rows and the configuration register. The second revision's wait
counter is not gated.

Flops and clock buffers are LVT. Logic is LVT, with SLVT where timing needs it
and RVT where slack allows. SLVT cells make up at most 28% of the cells.

At the top, release 1.1's setup repair made the spine buses' repeaters SLVT
wherever a path missed at the clock tree or global route, and kept more
slack than its margin asked: 38.0% of the top's cells were SLVT with
+43.2 ps of setup slack on the routed wires, and a stage on the routed layout
then made SLVT cells LVT down to 35 ps on the layout flow's own extraction,
which reads the long bus paths about 31 ps faster than sign-off's (records
top-vt-1 and rc-correlation-1). Release 1.1 was signed off at +4.5 ps.

From release 1.2 the threshold is set where the cells are chosen:

- design repair builds the spine's buffer trees from LVT and RVT cells
  alone, and setup repair takes SLVT only on the paths that miss its margin
  of +25 ps, the specification's margin at sign-off;
- the stages after detailed routing time the top on the extraction that
  sign-off reads (record rc-correlation-1);
- the VT stage is a trim: it makes SLVT cells LVT while the setup slack
  through each, and at the drivers of its inputs, stays at least 30 ps, and
  fails if the design's worst setup slack ends under the lower of that and
  the slack before it;
- a last repair on the routed layout mends setup under 30 ps and hold under
  10 ps, in two rounds.

On release 1.1's floorplan 268 of the top's 51,098 cells stay SLVT, 0.5%
(record top-margin). The slice has no such stage; its share is 8.9%.

8 Size and the LANES rule
=========================

``LANES`` is the number of query lanes of a slice, allowed from 1 to 3. It is
set once, after the first synthesis of the full RTL, to the value whose slice
cell count lies nearest 26,000, and the cull rate follows. It is kept in the
common parameter header only, and ``hiz_slice`` is instantiated at the top
without a parameter override.

The slice RTL of commit 514459c was synthesized at each value with only the
header changed. The counts are listed below. They include the nine macros.

=====  ======  =========  ====================  ======
LANES  Cells   Registers  Distance from 26,000  Chosen
=====  ======  =========  ====================  ======
1      15,918  4,477      10,082                no
2      20,494  5,426      5,506                 no
3      25,144  6,375      856                   yes
=====  ======  =========  ====================  ======

``LANES`` is 3 from commit 87ce013. An earlier count at commit 7a57266, before
the query lane was reworked, gave 15,896, 21,849 and 27,451 cells and also
pointed to three lanes. Each lane adds about 4,650 cells and 950 registers.
The plan's estimate of 31,000 cells at three lanes, about 5,000 a lane, was
high. One lane would have left no stall path for the second revision, since a
lone lane never loses its bank in the base revision.

The unit's cell count at three lanes follows. The eight slices come to
8 x 25,144 = 201,152 cells, and the top's own logic to 10,914 cells at
synthesis, so the unit has about 212,000 cells after synthesis, of which
25,144 + 10,914 = 36,058 are unique. The top's own flops are 5,352 at three
lanes (section 7.2). Placement adds repeaters on the spine buses. The two-lane
top placement had 20,878 cells of its own, 12,358 of them repeaters, and run
top-place-3 placed 35,278 at three lanes, about 17,500 of them repeaters,
against the plan's estimate of 14,000 (design review record, section 3.2).


9 Floorplans
============

9.1 Slice outline
-----------------

The slice is a rectangle near 1.5:1, sized at 52% starting utilization from the
macro footprints and the cell area at synthesis. The three-lane outline follows
from the synthesized three-lane slice, whose area of 15,466 um2 holds 11,352
um2 of macro area in the timing views and 4,115 um2 of standard cells:

- banks: 8 x 16.72 x 84 um = 11,236 um2,
- residency RAM: 8.36 x 42 um = 351 um2,
- macros together: 11,587 um2,
- core area: (11,587 + 4,115) / 0.52 = 30,196 um2,
- width: sqrt(30,196 x 1.5) = 212.8 um, height: 30,196 / 212.8 = 141.9 um,
- on the grid: 3,942 sites of 0.054 um and 526 rows of 0.27 um, 212.87 x
  142.02 um, 51.9%.

The slice figures at two lanes, from the first placement, and at three lanes
are listed below. The three-lane estimates are the arithmetic of this section
and sections 9.2, 9.4, 9.5 and 9.8. The three-lane placement is run
slice-place-3.

=====================================  =====================  ======================  =====================
Figure                                 Two lanes, placed      Three lanes, estimate   Three lanes, placed
=====================================  =====================  ======================  =====================
Core                                   207.25 x 138.24 um     212.87 x 142.02 um      212.87 x 142.02 um
Aspect ratio of the core               1.499:1                1.499:1                 1.499:1
Die                                    \-                     215.19 x 144.73 um      215.03 x 144.18 um
Starting utilization                   51.9%                  51.9%                   51.9%
Utilization after placement            \-                     \-                      54%
Bank channel width                     18.36 um               19.78 um                19.76 um
M6 tracks over the core                2,160                  2,219                   2,219
Reserved M6 bands                      5 of 9.216 um (720)    5 of 9.472 um (740)     5 of 9.47 um (740)
Share of M6 tracks reserved            33.3%                  33.3%                   33.3%
Pins on the north edge, on M5          \-                     779                     779, 777 of them signal
=====================================  =====================  ======================  =====================

9.2 Banks and channels
----------------------

The eight banks stand in one row along the south edge. Each bank has its 267
signal pins on M4 along one long side. The banks form four facing pairs, the
west bank of each pair placed ``MY`` and the east bank ``R0``, so the 2 x 267
pins of a pair open into one shared channel. The pairs stand back to back, and
the channels take all the width that the banks leave, (212.87 - 8 x 16.72) / 4
= 19.78 um at three lanes. Run slice-place-3 placed them 19.76 um wide. The
read-data select of the first level and the write-data fanout of each pair are
placed in its channel.

A channel sends its wires north. By the plan's count each lane takes 128 bits
of read data from each pair, the update's 128 write-data bits enter, and about
20 address, enable and select wires serve the two banks, about 530 wires at
three lanes. A channel of 19.78 um has 549 M3 tracks (36 nm pitch) and 412 M5
tracks (48 nm pitch), 961 vertical tracks in all, so it is 55% full. The
channels are judged at global routing.

9.3 Logic band
--------------

The lanes, the tag unit and the update pipe fill the band between the banks and
the north edge, 142.02 - 84 = 58 um high less the bank halo of 1 um, about
57 um at three lanes. The residency RAM (42 um high) stands in this band at the
west end, just above bank 0, placed ``MY`` so that its pins face the tag unit
to its east.

9.4 Pins
--------

Every pin is on the north edge, which faces the spine, on M5. The ring pins,
``ring_clk``, ``ring_rst_n`` and scan chain 10 take the west end (1% to 10% of
the width), the query and result pins the west half (10% to 47%), ``clk``,
``rst_n``, ``scan_en`` and the other chains the middle (47% to 53%) and the
update pins the east half (53% to 99%). The pins are counted below for three
lanes.

=====================================  =========
Pins                                   3 lanes
=====================================  =========
Query and result (147 a lane)          441
Update (211 payload, valid, ready)     213
Ring (49 in, 49 out)                   98
Clocks and resets                      4
Scan (``scan_en``, 11 in, 11 out)      23
Total                                  779
=====================================  =========

Run slice-place-3 placed all 779 pins on the north edge on M5, the 777 signal
pins and the two clock pins.

The query stretch of 37% of 212.87 um holds 1,641 M5 tracks, about 3.7 for each
of its 441 pins.

9.5 Reserved M6 bands
---------------------

The slice routes on M1 to M6. A third of its M6 tracks is left to the top, in
bands of at most 10 um that are kept free of slice routing and shown open in the
slice's abstract. M6 runs horizontally at a pitch of 64 nm. Each band holds the
least whole number of tracks that makes the five bands together a third of the
tracks over the core, and each is centred in one of five equal slots of the
core height. At three lanes the 142.02 um height holds 2,219 tracks, a third is
740, and five bands of 148 tracks are 9.472 um each. The stretches between the
bands hold the slice's M6 supply straps and routing.

9.6 Top arrangement
-------------------

The slices stand in two rows of four about a central spine that runs east to
west, with channels of 5.0 um between neighbours, within the limit of 10 um.
Nothing of the top runs between neighbouring slices. The south row is placed
``R0`` and the north row ``MX``, so the pin edges of both rows face the spine.
The ring runs in a loop from the northwest corner through neighbours only and
returns beside its head, with the slices placed as below.

=========  ========  ========  ========  ========
Row        Column 0  Column 1  Column 2  Column 3
=========  ========  ========  ========  ========
North      slice 0   slice 1   slice 2   slice 3
South      slice 7   slice 6   slice 5   slice 4
=========  ========  ========  ========  ========

The query and result ports, ``clk`` and ``rst_n`` are on the west edge at the
spine, and the update ports on the east edge at the spine. The ring ports,
``ring_clk`` and ``ring_rst_n`` are on the west edge above the spine, toward
the northwest corner, and the scan ports on the west edge below it, toward the
southwest corner. The port registers stand in regions 100 um in from each edge,
whose input wire gives the hold margin at the fast corner. The top routes on M1
to M7.

9.7 Spine height
----------------

The spine's height is set by the section that carries the most wires. Each
lane has 142 query wires (140 payload bits, valid and ready) and 5 result
wires, 147 in all, so a slice has 441 at three lanes. Each update group has
213 wires. At a cut through the spine, the query buses of the slices east of
the cut cross it from the west, the update buses of the slices west of the cut
cross it from the east, and ``clk`` and ``rst_n`` cross every cut. The counts
at the cuts are listed below, column 0 being the west column.

=========================  =====  ======  =====  =====
Cut                        Query  Update  Clock  Wires
=========================  =====  ======  =====  =====
West end                   3,528  0       2      3,530
Between columns 0 and 1    2,646  426     2      3,074
Between columns 1 and 2    1,764  852     2      2,618
Between columns 2 and 3    882    1,278   2      2,162
East end                   0      1,704   2      1,706
=========================  =====  ======  =====  =====

The west end is also where the query pins meet their port registers, 100 um in
from the edge (section 9.8). Between the edge and the registers the cut also
carries the wires from the registers back west to the west column's query
pins, which begin 21.5 um in from the slice's edge, so the busiest cut lies
about 60 um in from the edge. The global routes of section 9.9 count 3,740 to
3,890 nets across it.

The spine carries its wires on the horizontal layers M4 (48 nm pitch) and M6
(64 nm pitch), 20.83 + 15.63 = 36.46 tracks per um. Over each slice row the
reserved M6 bands (section 9.5) run the length of the die, and the top may
route in them. The slice's abstract leaves each band open over 9.472 um. A
wire of 32 nm keeps 32 nm from the obstruction on either side, so its centre
line has 9.376 um of room, which holds 146 whole pitches of 64 nm wherever the
slice stands on the track grid: 730 tracks a slice, 1,460 across any cut
through both rows. On the top's track grid the slices hold 733 (north row) and
732 (south row).

The first revision kept half of the spine's tracks for the wiring of the
spine's own registers, the M6 supply straps and the drops to the slice pins,
18.23 wires per um, and counted no band: 3,530 / 18.23 = 193.6 um, 718 rows,
193.86 um. Counting 75% of the band tracks, 1,095 wires, would leave 2,435
wires to the spine and a height of 133.65 um (495 rows), a die of 379,622 um2.
The global routes and detailed routes of section 9.9 showed that this does
not hold:

- the router kept the buses in the spine in every run and put under 1% of
  the bands' track length to use, since the busiest cut, 60 um in from the
  west edge, has both ends of its wires in the spine, and a bus wire in a
  band can only be repeated where it comes back to the spine,
- at 133.65 um that cut carried 3,838 nets on the spine's 4,873 M4 and M6
  tracks, 79% of them, and detailed routing did not complete (run
  top-fp-12),
- at 149.04 um the same cut carried 3,786 to 3,918 nets on 5,434 tracks,
  70 to 72%, and detailed routing completed in seven passes (runs top-fp-8
  and top-fp-13).

Release 1.1 therefore counts no band and lets the buses take 65% of the
spine's tracks at the plan's west-end count:

- height: 3,530 / (36.46 x 0.65) = 149.0 um, which is 552 rows, 149.04 um.

This misses the area target of 380,000 um2 (section 9.8). The bands stay
open and empty, a reserve for the router.

9.8 Top outline and pins
------------------------

The top's die follows from the slice die, the channels, the spine and margins
of 8.1 um west, 5.4 um east and 2.7 um north and south. The figures are listed
below with those of the first revision. The width is rounded up to the 0.054 um
site.

=========  =================================  ===================  ===================
Figure     Formed as                          First revision       Release 1.1
=========  =================================  ===================  ===================
Slice die  section 9.1                        214.92 x 144.18 um   214.92 x 144.18 um
Width      8.1 + 4 x slice + 3 x 5.0 + 5.4    888.192 um           888.192 um
Height     2.7 + 2 x slice + spine + 2.7      487.62 um            442.80 um
Spine      section 9.7                        193.86 um            149.04 um
Die area   width x height                     433,100 um2          393,291 um2
Channels   section 9.6                        5.0 um               5.0 um
=========  =================================  ===================  ===================

The die area is 9.2% below the first revision's, and 3.5% over the target of
380,000 um2, which needs a spine of at most 134.08 um.

A pin takes one slot on a horizontal track of M4 or M6 at the die edge. The
west edge at the spine carries the 3,528 query and result pins, ``clk`` and
``rst_n``, 3,530 in all, and the east edge the 1,704 update pins. The counts
at 149.04 um are listed below.

=========================================  =========  =========
Slots                                      West edge  East edge
=========================================  =========  =========
Every second M4 and M6 track of the spine  2,718      2,718
Every M4 and M6 track of the spine         5,434      5,434
Every track, less the ring and scan ends   5,128      \-
Pins                                       3,530      1,704
=========================================  =========  =========

The east edge keeps the first revision's rule of one pin on every second
track. The west edge needs every track. The ring wires enter the spine at its
northwest corner and the scan wires at its southwest corner, down the west
margin, so the query pins leave them one horizontal track each there: 2.97 um
(100 ring wires) at the top of the spine and 5.40 um (195 scan wires) at its
bottom. The other 5,128 tracks take the 3,530 pins, and the 1,598 free slots
are spread evenly between them, so 69% of those tracks hold a pin. The order
along the edge is the first revision's: the north row's buses from the top
down and the south row's from the bottom up, the column that the buses reach
first outermost, with ``clk`` and ``rst_n`` between the rows. The ring ports
stand on the west edge above the spine and the scan ports below it, on every
second M4 and M6 track, as before.

Pins on the band tracks beside the west column were tried and given up. The
router took about 1,000 of those wires down the 8.1 um west margin to the
spine instead of along the bands, and detailed routing there did not complete
(run top-fp-1, section 9.9).

A bus wire reaches a band from the spine by a climb on M7 over the slice, and
leaves it by a drop on M7, each with a V6 at both ends, so a wire in a band
passes at least four V6 transitions. M7 runs vertically at a 64 nm pitch. The
top's M7 supply straps of 0.544 um, one every 2.7 um of either net, need
72 nm of spacing, so each blocks 11.25 tracks, which leaves 61.9 tracks in
every 5.4 um, or 11.46 per um. The query stretch of a slice's pin edge (37%
of 214.92 um, 79.5 um) has about 911 M7 tracks over it for its 441 wires, and
the update stretch (46%, 98.9 um) about 1,133 for its 213 wires. A climb or a
drop to the band nearest the spine is 10.5 to 20.0 um long, and to the
farthest 124.2 to 133.6 um. A wire in a band cannot be repeated over the
slice, so a long bus would have to come back to the spine every 150 to 225 um
for a repeater, at the cost of another climb and drop. Each row keeps its
buses in its own bands: a south-row bus in a north band would cross the spine
on M7 twice and take up to 882 of the 911 M7 tracks over a query stretch.

The port registers stand in regions of the spine's full row height, 100 um in
from each edge, sized at 50% density. The west region holds 3,528 registers of
1,286 um2 and is 17.33 um wide (108.05 to 125.39 um), the east region 1,704
registers of 621 um2 and 8.37 um wide (774.47 to 782.84 um). The longest query
run goes from the west region to the farthest query pin of the east column, at
768.9 um, about 644 um along the spine and up to 74 um across it, about
718 um in all. The update buses run from the east region to column 0's
update pins, which begin at 122.0 um, about 653 um along the spine. Both are
repeated in the spine, within the budget of 600 ps at SS (section 11.3) with
the derates of section 11.1.

The ring's 100 ports and the 195 scan ports reach the spine down the west
margin on M3 (36 nm pitch, 225 tracks in 8.1 um) and M5 (48 nm pitch, 168
tracks), 393 vertical tracks, of which the ring takes 100 north of the spine
and scan 195 south of it.

The top's own cells, 51,672 of them with 5,911 um2 (taps and fill left out),
stand in the spine's rows, 874.69 x 148.50 um, which is 4.6% of that area (run
top-fp-16). The first revision had 55,577 cells with 6,311 um2 in 874.69 x
193.32 um, 3.7%.

9.9 Spine height by global route
--------------------------------

Each floorplan was taken to global route, with the repairs that follow it,
and read for the nets across each cut, the wire in the bands and the worst
paths (``make top-groute-reads``). The runs are listed below. Setup is the
worst slack at SS and hold at FF after the repairs of the global-route stage,
"over" counts the gcell edges beyond the router's adjusted capacity (the
router reports free tracks on each), and "cut" the nets across the spine 60 um
in from the west edge. Detailed routing gives the router's violations after
its first pass and at its end.

=========  =========  ================================  ======  =====  ======  =====  =====  =====================
Run        Spine      Change                            Setup   Hold   Over    Cut    Bands  Detailed route
=========  =========  ================================  ======  =====  ======  =====  =====  =====================
top-fp-1   133.38 um  1,098 west pins on band tracks    +30.2   +8.1   399     3,528  2.4%   195,785, 183,914 after
                                                                                             3 passes, stopped
top-fp-2   119.61 um  1,349 west pins on band tracks    -113.4  +9.4   776     3,394  2.7%   \-
top-fp-3   133.38 um  every west pin in the spine       -45.2   +10.0  89      3,746  0.4%   \-
top-fp-4   119.61 um  every west pin in the spine       -89.2   +9.2   1,413   3,556  0.4%   \-
top-fp-5   133.38 um  top-fp-3, clock nets on M5 to M7  -1.9    +10.1  1,740   3,749  0.3%   220,398, 164,710 after
                                                                                             2 passes, stopped
top-fp-6   119.61 um  top-fp-4, clock nets on M5 to M7  -92.1   -4.7   856     3,578  0.3%   \-
top-fp-7   133.38 um  top-fp-5, spine's M4 and M6 at    -175.6  +5.9   96,414  3,740  0.6%   \-
                      60% between the port regions
top-fp-8   149.04 um  no band counted, 65% share        +42.8   +9.9   2,248   3,786  0.3%   114,421, 0 after
                                                                                             8 passes
top-fp-9   161.46 um  no band counted, 60% share        +53.1   +10.0  2,100   3,802  0.5%   84,119, 0 after
                                                                                             7 passes
top-fp-11  133.38 um  ring and scan ends kept           -34.0   +10.1  547     3,842  0.3%   247,319, 152,280 after
                                                                                             8 passes, stopped
top-fp-12  133.65 um  top-fp-11 with the band count     -9.5    +10.0  539     3,838  0.4%   246,053, 92,896 after
                      of DR-31                                                               15 passes, stopped
top-fp-13  149.04 um  top-fp-8 with the ring and scan   +38.3   +10.1  1,884   3,918  0.3%   80,662, 0 after
                      ends kept                                                              7 passes
top-fp-14  149.04 um  top-fp-13, slew margin 30%        +40.8   +10.1  \-      \-     \-     79,685, 0 after
                                                                                             6 passes
top-fp-15  149.04 um  top-fp-13, scan enable buffers    +11.2   +9.7   331     3,921  0.3%   79,570, 0 after
                      with over 12 loads made x4                                             7 passes
top-fp-16  149.04 um  top-fp-15, hold repairs pad       +21.0   +4.2   157     3,916  0.3%   85,831, 0 after
                      only the ends under the margin                                         30 passes
=========  =========  ================================  ======  =====  ======  =====  =====  =====================

Run top-fp-10 was top-fp-11 with the clock nets held to M5 to M7, stopped
before detailed routing when that hold was found to make no difference to the
routed clock: its global route sends the root net partly over M2, which made
the top's registers read up to 115 ps later at global route, while the
detailed router runs it on M6 with the hold or without it, as in the first
revision.

The router kept the buses in the spine in every run. Band pins (runs top-fp-1
and top-fp-2) were routed down the 8.1 um west margin, where detailed
routing stalled, most of its violations within 25 um of the west edge. A
lower spine with every pin in the spine missed setup by about 90 ps (runs
top-fp-4 and top-fp-6), through ten repeaters of 55 to 65 ps each on a run to
the east column. Taking capacity from the spine did not move wires to the
bands either: in run top-fp-7 they went to M2 and overflowed. At 133.38 and
133.65 um the detailed router did not complete, its violations standing on M6
and M4 in the middle of the spine between 200 and 500 um from the west edge,
where the query buses of the east columns and the update buses of the west
columns run side by side. At 149.04 um it completed. Sign-off's electrical
check then found 117 scan inputs of the west port registers at 357 ps of
slew against 320 ps, behind a BUFx2 that the repairs at global route had
left on 37 of them (run top-fp-13). A larger slew margin for those repairs
made it worse (236 pins, run top-fp-14), so the stage now makes every buffer
of the scan enable tree with more than 12 loads at least x4 (19 buffers,
run top-fp-15). The hold repairs of the tree and global-route stages then
padded only the ends under their margin (run top-fp-16, section 11.5). The
routed layout of release 1.1 is run top-fp-16: +43.2 ps setup at SS and
+8.7 ps hold at FF at the end of the routing stage, and 51,672 cells of the
top's own, 7,023 of them hold buffers against 13,815 in the first revision.

9.10 Band plan
--------------

Release 1.2 tried to move part of the query and result buses out of the
spine into the slices' reserved M6 bands (section 9.5), so that the spine and
the die would shrink. The plan was written before the runs and changed by
them and by a review (design review record, section 7); it is given below as
it stood at its last run. It did not meet the slew limit and is not released:
the released floorplan is that of sections 9.7 to 9.9. The runs are those of
record top-fp-bands.

The plan follows from three limits:

- no cell stands over a slice, so a band wire can only be repeated or
  registered in a channel between slices or in a margin, about 220 um apart;
- a band wire may therefore cross one slice between two cells, not two:
  runs band-1 and band-2, with repeaters in each channel, read 200 to 300 ps
  for each 220 um segment at global route;
- a wire that leaves the spine must do so west of the busiest cut, 60 um in
  from the west edge, which lies over column 0.

**Which wires.** The payload wires of the query and result buses of column 1
(slices 1 and 6) run in the bands: each lane's 140 query payload bits and the
four result mask bits, 432 wires a slice. Each lane's ``query_valid``,
``query_ready`` and ``result_valid`` stay in the spine, since they meet the
credit logic at the ports. Of the 432, those whose slice pins lie nearest the
channel west of the slice take the bands: 73 a band on every second track
(730 wires, runs band-3 to band-9), or 49 a band on every third track (490
wires, run band-10). The first and last track of a band stay free. The result
mask wires take the band nearest the spine, so that the slice's outputs drive
the shortest climb.

**Ports, registers and drivers.** The band wires' ports stand on the west
edge, on their band's tracks. Each input's port drives a BUFx12f in the west
margin beside the band, which drives 224 um of M6 along the band over column
0, with no turn, to a landing buffer and the port register in the channel
between columns 0 and 1. The register's inverter, an LVT INVx8, drives the
band on over column 1 to the slice pin's x and a drop on M7 to the pin. A
result mask wire runs from its slice pin to its register in the channel, and
from there, driven by an LVT INVx8 or BUFx12f, along the band to its port.
The drivers are held at their size. The landing buffer ends the held wire
from the port beside the register, so that hold repair can pad the short net
behind it: the register stands up to 134 um from the spine, and its clock
came 86 ps after the reference of the port's delay (section 11.2, run
band-4).

**Channel and margin.** The channel between columns 0 and 1 is 7.0 um wide,
the others stay 5.0 um, and each slice stands on the 48 nm grid of its pins'
tracks. The channel's rows and the west margin's keep 0.54 um from the
slices and stand level with each band and 4.7 um above and below it. In the
channel, 5.886 x 18.63 um (109 sites by 69 rows) at each band hold 73
registers (25 sites each), 73 INVx8 (10 sites) and 73 landing buffers (5
sites), 2,920 of 7,521 sites, 39%, and about 45% with 276 sites of end caps
and the clock, scan and hold cells. The margin's rows, 6.48 um wide, hold
the 73 port buffers (18 sites each) of a band. A wider channel is needed for
the supply: the top's M5 straps stand 5.4 um apart for each net and 2.7 um
from the other net's, so rows 5.886 um wide always hold one strap of each
net, where the 3.9 um rows of a 5.0 um channel hold only one net's strap in
some channels.

**Tracks and vias in the channel at one band.** Over the 5.886 um of rows
the channel offers 163 M3, 122 M5 and about 70 M7 vertical tracks (the M7
straps take the rest), and over the 18.63 um of rows 517 M2, 388 M4 and 291
M6 horizontal tracks. Each band wire needs one via stack from M6 down to its
cell in the channel and one back up, 146 stacks of five cuts at one band.

**Climb and drop.** An input reaches its band at the die edge, so it has no
climb. A register's output leaves the band over column 1 at the slice pin's
x and drops on M7, 10.5 to 20.0 um from the band nearest the spine and 124 to
134 um from the farthest. Column 1's query stretch, 79.5 um of the slice
edge, has about 911 M7 tracks between the top's M7 straps (section 9.8) for
365 drops, 40% on average and 86 to 97% over the packed pins of one band.
Between the register and the pin the router may equally go down the channel
and along the spine's edge, and took that way for most wires (run band-3);
the spine is sized for it (below).

**Holding the routes.** The band wires' nets are held from design repair's
buffering, and each is given a range of routing layers: the run between the
west margin and the channel M6 alone, so that it stays on its track (run
band-6), the run from the register's side to the slice pin M6 and M7. The
registers, inverters and landing buffers stand in a region of the channel's
rows beside their band, the port buffers in one of the margin's.

**Supply beside the bands.** The rows beside the bands take their rails from
the M5 straps that run through the margin and the channel to the spine.
Between the bands and beyond the outermost ones, where neither the slices nor
the band wires use M6 there, a short M6 bridge of each net joins those M5
straps to the M7 straps over the same stretch: 40 bridges with 80 vias. Each
bridge takes the vias of the spine's straps, whose M6 shapes are as high as
the bridge, since M6 takes rectangles only.

**Spine.** The band wires leave the cuts west of the channel. At 73 a band
the busiest cut, 60 um in from the west edge, carries 2,800 wires from the
west edge (3,530 less 730), 96 from the west port registers back to column
0's pins west of it and about 290 other nets (the spine's own logic, scan,
resets and clock, measured in run top-fp-16), 3,186 in all. East of the
channel the cut carries 2,344 bus wires, the 730 band wires that may come
down the channel, and the 290 others, 3,364. Filling the spine's M4 and M6
tracks to 72% at the busier of the two, as at the busiest cut of release
1.1, which completed detailed routing (section 9.9), gives 3,364 / (36.46 x
0.72) = 128.2 um, 475 rows, 128.25 um. At 49 a band the west-end cut is the
busier, 3,426 wires, and the spine 130.68 um.

**Die.** With 730 band wires: 890.298 um wide (the slices on their grid and a
5.4 um east margin) and 2.7 + 2 x 144.18 + 128.25 + 2.7 = 422.01 um high,
375,715 um2, 1.1% under the target of 380,000 um2. With 490: 424.44 um high,
377,878 um2.

**Wires over the slices.** The slice was extracted and signed off with no
wires above it, and the top is extracted over the slice's abstract, so
neither extraction sees the coupling between a band wire and the slice's
wires below it. The check that would cover it is flat timing with both
levels extracted together (the top's wires over each slice added to that
slice's layout, and the slices' wires under the top's), with coupling
counted as load. It is not part of the project: the plan was given up
before such a check ran on a band layout, so that coupling is not known.
Crosstalk is judged at neither level.

**Outcome.** Runs band-7 and band-9 routed the 128.25 um spine through
detailed routing, and band-7 met setup (+30.0 ps) and hold (+10.1 ps) on
sign-off's extraction. But each band input crosses 224 um of M6 between two
cells, and sign-off's extraction, which hangs a straight segment's coupling
on its far end (record rc-correlation-1), reads close to 300 ps of slew from
that wire alone: 166 landing buffers were over the 320 ps limit behind the
constraints' BUFx4 (band-7), 50 behind a BUFx12f in the margin (band-9), and
47 with the band wires on every third track, where detailed routing also did
not complete (band-10). The area target stays open (README).

10 Power grid and IR drop
=========================

The slice grid has M1 rails on the cell rows with M2 followpins over them, M5
straps across the whole core, and M6 straps in the stretches between the
reserved bands, two pairs in each stretch. Over the banks the M5 straps reach
the banks' M4 supply bars. The M6 straps are the slice's supply pins. No point
under a band lies more than 4.7 um (half a band) from an M6 strap, where one
band of a third of the height would leave about 23.7 um.

The top crosses the slices with M7 straps of 0.544 um, one every 5.4 um for
each net, which are its supply pins, and brings them down to its cell rails in
the spine on M5 and M6. The M7 straps land on each slice's M6 straps. The chip
feeds the M7 straps where its own M8 straps cross them, at a pitch of at most
10.8 um for each net, as the integration notes state. At 21.6 um the first
revision's drop read 2.62% on VDD, over its share, with the lowest voltages at
the slices (run top-signoff-4). The top places no straps in the slices'
reserved M6 bands. The top's drop analysis takes its sources at the M8
crossings.

The grid of release 1.1 keeps every pitch and width of the first revision.
Only the spine is lower, 149.04 um against 193.86 um, so it holds 14 M6
straps of each net where it held 18, over about the same cells. The slices stand
under the same M7 straps and M8 crossings as before.

The static drop limit of 3% for each rail is shared between the levels,
because their drops add. The slice has 0.75% and the top 2.25%, which is
5.25 mV and 15.75 mV of the nominal 0.7 V against which sign-off states the
drop. The unit draws about 0.9 A (633 mW, run ms-1). A 10.8 um segment of
an M7 strap feeds 5.4 x 10.8 um of slice and drops well under 1 mV, so the
M7 straps between the M8 crossings do not set the top's drop. The analysis
does not say which part of the grid does, and that is open. Sign-off reads
1.92% on VDD and 1.98% on VSS in the first revision's top (run ms-1), with the
lowest voltages at slice pins, and 0.54% in the slice (run slice-signoff-2).
The new outline's figure is given by its sign-off run (section 9.9). The
analysis takes 3.5 mW for each ``fakeram_256x128`` and 0.8 mW for each
``fakeram7_256x32``, which is 28.8 mW of macro power in a slice and 230.4 mW
in the unit. Cell power comes from the activity of the sustained workload run.


11 Timing
=========

11.1 Corners and derates
------------------------

Both levels are timed at the ASAP7 SS, TT and FF corners. Setup and hold are
checked at SS and at FF, in both modes, with parasitics extracted from the
layout. A derate of 5% applies early and late to cells and nets, and of 10% to
the SRAM instances, whose views are typical-only. Figures that rest on those
views are estimates. The top's clock tree is balanced to the slices' insertion
delay, and timing across both levels is judged flat.

11.2 Top port budgets
---------------------

The top's port budgets are counted from the mean clock arrival at the port
registers: the constraints take the top's register nearest the mean clock
arrival over the top's own registers, the slices' registers left out. Flat
timing across both levels counts them the same way (run flat-3). The time left inside is the period less the budget and the setup
uncertainty.

=============================  ============  ======  ===========
Ports                          Clock         Budget  Left inside
=============================  ============  ======  ===========
``query_*``, ``result_*``      ``clk``       410 ps  474 ps
``update_*``                   ``clk``       455 ps  429 ps
``ring_in_*``, ``ring_out_*``  ``ring_clk``  4.0 ns  5.975 ns
``scan_*`` (shift)             both          4.0 ns  5.975 ns
=============================  ============  ======  ===========

Both reset ports have no phase to either clock and pass the top's
synchronizers before any other logic reads them. Each is bounded to one core
period from its port, with no hold check.

11.3 Slice port budgets
-----------------------

A path from a top port register to a slice input register, or from a slice
output register to a top result register, has one cycle of 909 ps. The top
spends 66% of it, 600 ps, on the clock-to-output of its register and up to
about 710 um of repeated spine wire (section 9.8). The first top placement
(two lanes) met this budget, its worst path running from the east port
register to slice 0's ``update_max[13]``. At three lanes, with spine runs of
about 650 um, run top-place-3 met it at placement with 2.2 ps to spare, after
the first repair round was held to large repeaters, and the first revision's
routed top with 35.8 ps (run ms-1). Section 9.9 gives the routed figure of
release 1.1, whose top meets it with 4.5 ps at sign-off once its SLVT cells
are made LVT where the flow allows (run ms-2, section 7.3). Should routing lose that margin, the port registers get a
register region for each column. The slice keeps the other 309 ps, or
284 ps after the uncertainty, for a short route between the pin and a register
placed beside it.

The top's last core reset stage is a register of its own for each slice and
stands beside that slice, so the wire outside is short. ``rst_n`` therefore
takes 40% of the cycle outside, 364 ps, and the slice keeps 60% for its reset
tree, which reaches every flop.

=================================================  ============  =======  ===========
Slice ports                                        Clock         Outside  Left inside
=================================================  ============  =======  ===========
``query_*`` and ``update_*`` inputs                ``clk``       600 ps   284 ps
``query_ready``, ``update_ready``, ``result_*``    ``clk``       600 ps   284 ps
``rst_n``                                          ``clk``       364 ps   520 ps
``ring_in_*``, ``ring_out_*``, ``ring_rst_n``      ``ring_clk``  4.0 ns   5.975 ns
``scan_*`` (shift)                                 both          4.0 ns   5.975 ns
=================================================  ============  =======  ===========

11.4 Internal paths
-------------------

The design review of the plan found these paths to fit the cycle: the Q3 read
path (about 600 ps), the grant path from arbitration to the bank pins (about
500 ps) and the spine run (about 700 ps).

11.5 Hold buffers
-----------------

The top's hold buffers stand almost all between its input ports and their
port registers. An input's data counts from the top's register nearest the
mean clock arrival, early, and is caught at its port register, late, and the
two clock paths share no part on which the timer gives reconvergence credit,
so the 5% derates act on both whole latencies. At FF that is about 38 ps of
the 50 ps by which the port register's late clock follows the reference's
early one, and the skew between them is the other 11 ps. The balance between
the top's tree and the slices' insertion delay acts only on the paths from a
slice output to a top register and from a top register to a slice input,
which held 7 of release 1.0's 13,815 hold buffers (record hold-classes-1).
The balance is therefore left as it is, and no constraint is eased.

The repairs of the tree and global-route stages pad only the ends that miss
their margin of 10 ps. In release 1.0 the global-route repair also kept
slack in hand at ends that already met it and added 5,756 hold buffers when
43 registers lay under the margin. ``make hold-classes`` sorts the top's
hold buffers by the path each one fixes. The counts are listed below.

=======================================  ===========  ===========
Path class                               Release 1.0  Release 1.1
=======================================  ===========  ===========
Input port to top register               13,850       6,953
Slice output to top register             7            0
Top register to slice input              0            0
Top register to top register, data       0            0
Top register to top register, scan       124          73
All                                      13,981       7,026
=======================================  ===========  ===========

Release 1.0's figures are run hold-classes-1, on the layout of run ms-1, and
release 1.1's are run hold-classes-2, on the layout of run top-fp-16. Both
count the kit's hold cells that other repairs placed (166 and 3) with the
hold repair's own.


12 Verification
===============

12.1 Benches
------------

A transaction-level reference model in SystemVerilog is written from this
specification. Each level has a self-checking testbench that compares every
result with the model: ``hiz_slice_tb`` for the slice and ``quincy_hiz_tb`` for
the top. The runs are listed below. Every run of the slice bench checks the
credit rule at the ports with an assertion.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Run
     - Bench
     - Covers
   * - ``test=workload``
     - both
     - every lane and the update port busy on distinct banks, throughput,
       latency, activity for power
   * - ``test=conflict+stress``
     - slice
     - ``test=conflict``: bank-conflict stress with the ordering rules,
       forwarding sequences on one page and in a frame just allocated.
       Then ``test=stress``, as at the top. The two tests share one run
       because sign-off's design check allows at most 12 runs a bench
   * - ``test=alloc``
     - slice
     - tag misses, allocation, eviction with writes buffered, non-resident
       updates
   * - ``test=ring``
     - slice
     - ring commands in traffic, residency writes under miss traffic and
       during the zero fill
   * - ``test=bucket``
     - slice
     - the cull rule at equal buckets and at 0 and 0xFFFFFF, and each bit of
       the stored minima and maxima at either value, on every lane, read from
       every bank and forwarded from every write-buffer slot
   * - ``test=review``
     - slice
     - the directed cases of the design review's second review of the plan
       (DR-18 to DR-22): lookups in the cycle of an allocation or a drop in a
       full set, dropped updates on idle banks, a burst of misses before a
       hit, an update behind a starved buffer head, and writes between a
       query's lookup and its grant
   * - ``test=covered+stale,resid_unknown=ffffffff``
     - slice
     - ``test=covered``: a residency write or clear of the page of a sure hit
       in U1, the update swept from 6 cycles before to 3 cycles after the
       fall of ``update_ready`` that the command causes, with the lanes on
       the update's bank and a page of another surface allocated in the next
       cycle into the way that the command frees. Then ``test=stale``: a
       residency write makes a resident page non-resident while an update to
       the page, accepted in the cycle in which the command uses the
       residency port, is in U1, after four lead-ins of four rounds each; the
       page must miss afterwards. In this run the residency RAM model drives
       ones as its read data after a write or an idle cycle
       (``+resid_unknown``), which a two-state simulation would otherwise read
       as zero, so that a lookup that takes the read data of a cycle without
       a read is seen. The two tests share one run because sign-off's design
       check allows at most 12 runs a bench.
   * - ``test=reset,kind=core``, ``test=reset,kind=ring``,
       ``test=reset,kind=both``
     - both
     - each reset alone and both together, in mid-traffic and in each cycle
       of a transfer between the clocks, at the minimum length, from a random
       start state, with an access in the first cycle after each reset ends.
       At the top, ready and valid must be low from the third edge after a
       reset falls, and two core resets fall inside the zero fill
   * - ``test=mixed,seed=1``, ``test=mixed,seed=2``
     - both
     - every kind of request at random (seed 2 on the slice bench only)
   * - ``test=order``
     - top
     - the ordering rules at the top's ports under slice backpressure
   * - ``test=mapping``
     - top
     - lane and group to slice mapping
   * - ``test=ring``
     - top
     - ring packets streaming, up to 16 in flight, with ``ring_out`` held
       back, every operation for every slice and for all slices, checked in
       order at ``ring_out``, by one fall of ``update_ready`` for each command
       a slice applies, and by queries afterwards
   * - ``test=sets``
     - top
     - sets of eight resident pages: allocation into free ways and to
       round-robin victims with queries in flight on the set, the new page on
       every lane from the cycle after its update, the victim page in the
       cycle after its eviction
   * - ``test=edges``
     - top
     - bounds at the bucket edges and the ends of the depth code in every
       block of every frame, every lane of a slice on one bank in turn with
       full queues, ranges and planes ending on a stored bucket or the next,
       each lane's share of a saturated bank, and a query of every block
   * - ``test=kill``
     - top
     - in each slice in turn, a residency write or clear that frees a
       page's way while every lane of the slice looks the page up, with an
       update that allocates another page of the set into that way
       accepted in the same cycle, the lookups swept from 8 cycles before
       to 4 cycles after the fall of ``update_ready`` that the command
       causes
   * - ``test=stress``
     - both
     - every lane of a slice on one bank with back-to-back queries while
       updates to that bank arrive as fast as credit allows, then lane 0
       alone on that bank with the other lanes on banks of their own, each
       phase 1,500 cycles at the slice and 1,000 at the top and ended by
       stopping the lanes, then every written block once more. Each tile of
       an update holds low or high bounds, so that every mask shows which
       update the query saw, and the reference model checks every result.
       Queries without a bank conflict must return within 7 cycles at the
       slice and 9 at the top

The stress run prints, for each phase, its results and longest latency,
the results without a bank conflict with their longest latency, the updates
accepted and the longest stretch of ``update_ready`` low. In the base
revision the slice accepts 6 updates in the 1,500 cycles in which every
lane holds the bank, with ``update_ready`` low for 1,496 cycles in a row,
and the 4,503 results of the second phase return in 5 cycles (``make
sim-slice``).

A second slice bench, ``hiz_turn_tb``, checks the lanes' turn order at a
bank (interface specification, section 8.2), which the slice bench does not
check. Every query hits page 0 of surface 0, and only its block, which
selects the bank, changes. On each bank in turn, a lone grant of each lane
is followed by a gap of 0 to 3 cycles, with or without an update's write,
and then by every lane, or by two lanes, requesting the bank in one cycle.
Then every lane holds the bank for three queries while an update waits.
A query's grant is taken as 3 cycles before its result, and its requests as
starting 2 cycles after its acceptance or in the cycle after the grant of
the query ahead of it in its lane (section 3.2). The winner of each
contention must be the first requesting lane at or after the lane that
follows the bank's last lane grant. The first contention on a bank after the
core reset is counted and not judged. The run fails unless each bank judges
at least 60 contentions, 24 of them after a cycle without a lane grant and 8
after an update. With ``+revision=2`` a cycle in which every requesting lane
waits is allowed only singly and only when an update to the bank was
accepted 7 to 32 cycles before, and each bank must show one. In the base
revision such a cycle fails.

Sign-off runs ``hiz_turn_tb`` as an extra bench of both slice
configurations, so it counts in the mutant and coverage checks. It is not
run on the netlists by sign-off, and sign-off's mutant check at a release
does not count it. The bench does not judge pointer faults between banks,
since it drives one bank at a time, or the exact cycle of an aged update's
win.

The workload run prints the lines below.

================================  ====================================================
Line                              Meaning
================================  ====================================================
``FIGURE cull_pixels_per_cycle``  pixels tested per cycle at the result ports, 256 for each result, over the steady window
``FIGURE query_lanes``            lanes per slice, ``LANES``
``FIGURE latency_cycles``         longest latency from request to result at the slice ports (slice bench)
================================  ====================================================

The slice bench must show at least 256 pixels per cycle for each lane, 768 at
three lanes, and a latency of at most 7 cycles. The top bench must show at
least 2,048 pixels per cycle for each lane of a slice, counted over the eight
slices, 6,144 at three lanes.

12.2 Scan shift simulation
--------------------------

The scan shift simulation flushes every chain of a level's netlist. A trace of
the netlist follows each chain from ``scan_in[c]`` through repeaters to each
flop's scan input and on to ``scan_out[c]``, and gives the chain's length, its
polarity and its clock. The ASAP7 scan flop has only an inverted output, so
the expected polarity comes from the number of flops and inverters on the
chain. The simulation runs with cells built from the kit's typical Liberty and
the benches' models of the clock gate and the SRAMs. It holds ``scan_en``
high, runs ``clk`` at 10 ns and ``ring_clk`` at 13 ns, and shifts into each
chain, on its own clock, alternating bits, a single one among zeros and
pseudo-random bits that differ from chain to chain, each part 16 bits longer
than the longest chain. Every bit must come back at ``scan_out[c]`` exactly the
traced number of edges later, with the traced polarity. A chain that mixes the
clocks fails, and so does one that the trace cannot follow. The check is
``make scan-shift``, with the netlists given by ``SCAN_SLICE_NETLIST`` and
``SCAN_TOP_NETLIST``.

The check was seen to fail on three faulty copies of the slice netlist: a cut
scan input, a scan enable tied low on one flop (958 of 1,950 bits wrong,
although the trace found the chain whole) and two flops exchanged between a
``clk`` chain and the ``ring_clk`` chain.

12.3 Four-state reset run
-------------------------

A short bench (``hiz_xreset_tb``) runs each level in the four-state simulator
from an unknown state, without random values. Both resets are held for their
minimum lengths, ``rst_n`` for 32 ``clk`` cycles and ``ring_rst_n`` for 6
``ring_clk`` cycles. In one run both fall at time 0, and in the other
``ring_rst_n`` falls in the cycle in which ``rst_n`` rises, the latest that the
power-up rule allows. From the edge at which each reset has taken effect (one
edge at the slice, three at the top), ``query_ready``, ``update_ready``,
``result_valid``, ``ring_in_ready`` and ``ring_out_valid`` must be known in
every cycle, and ``result_mask`` and the ``ring_out`` packet whenever their
valid is high. After the resets a ring packet enables every surface, a second
makes page 0 of surface 0 resident, and a configuration read must return
``f``. One update to block 0 of that page then goes to each slice, and one
query to that block on each lane must return mask ``f``. The runs are
``make xreset`` on the RTL and ``make xreset-slice-netlist`` and
``make xreset-top-netlist`` on the netlists, with cells from Liberty and no
delays. A copy of the RTL with one lane's ``query_ready`` register left
without reset fails the run.

12.4 RTL freeze
---------------

The RTL is frozen at commit d4d4f40, the last change to ``rtl/``. From then
on, line and branch coverage of the RTL is part of the landing test, and a
change to the RTL needs a reason from a report, a review or a failing test.
The second revision is applied as a change of its own to a copy of the
frozen RTL and as a script on the routed slice (section 13).


13 Second revision
==================

The second revision changes the grant rule. An update at the head of the write
buffer that has requested its bank in four cycles without a grant wins the bank
in the next cycle over every lane. Its wait is therefore at most four cycles,
and a query can then lose its bank to an update, which counts as a bank
conflict. The ordering rules are unchanged.

A wait counter of three flops (``u_update.head_wait``) is added to the head of
the write buffer. It counts the cycles in which the head presents its bank
request and is not granted, and returns to 0 on the edge that ends any other
cycle: a cycle in which the head is granted, and a cycle without a request, as
after the head was cancelled and before it leaves as a slot that is not live.
The core reset clears it. The head is aged in a cycle in which it presents its
request and the count is 4 or more (the counter's top bit), and an aged head is
always granted, so the count never passes 4 in use and a value that scan
leaves behind lasts one cycle at most. Each bank's grant term becomes
``update_win = update_req & (~lane_any | aged)``: the lanes' requests are
masked while the head is aged, so that their grants fall and the turn pointer
holds (section 3.5). Every requester still stalls on its own grant, so there
is no new stall path. The change starts from the update's bank-request flops (``u_update.bank_req``) and
the grant term ``update_win = update_req & ~lane_any`` of each bank in the
crossbar.

The counter's flops sit on the ungated ``clk`` leaf that drives the update's
bank-request flops (``u_update.bank_req``): no clock gate lies between ``clk``
and their clock pins, so they are clocked in every cycle of a wait and of a
core reset. A leaf behind ``hiz_clock_gate`` must not be used, since the update
payload's gate can stay closed while the head waits. They go into one of the
``clk`` chains 0 to 9, never chain 10, which shifts on ``ring_clk``; each
``clk`` chain has at least 66 places to spare. The change is applied as a script on the
routed slice, within 80 added cells (about 55 are expected) and 300 moved
cells, with no macro or pin moved, the clock tree frozen and new flops on
existing clock leaves and scan chains. It is proved equivalent to the changed
RTL and signed off at both levels under its own configurations with the same
limits. Both revisions use the same port names.

The second revision runs every slice and top run from a copy of the
benches with their change applied (``eco/revb_tb.patch``; ``make
sim-slice-revb``, ``make sim-top-revb``). A query counts as meeting a bank
conflict when an update to its bank was accepted from 32 cycles before it
to 4 cycles before its result: an update requests its bank from 3 cycles
after its acceptance, and behind at most five older slots that leave within
five cycles each, it is written within 32 cycles. Review case 4 expects each
of its six updates to bank 0 to take the bank once, and ``test=stress`` at
least one update accepted for each five cycles while every lane holds the
bank (358 in 1,500 cycles at the slice, at least 230 in 1,000 in each slice
at the top).

Probe wrappers of both benches hold the head of every slice's write buffer
to at most four cycles of requesting one bank word without a grant, and
require the stalled form of ``test=review`` (``+review_only=6``), in which a
query to the block of a waiting update loses its bank to that update, to
write that block while the query waits in Q2. The wrappers reach inside the
slice and are not part of sign-off's benches, so ``make signoff`` runs them
among its own checks. In the runs named above the longest wait is 4 cycles
in every slice. A copy of the RTL without the aged grant fails the probe in
11 of the 12 slice runs. The probes check the upper bound of the wait, not
that the head is never granted earlier than its fifth request cycle.

The ECO on the routed slice (record eco-revb-1) adds 62 cells, against the
55 expected: 3 counter flops, 11 cells of counter logic, 39 mask gates, one
for each lane request and load polarity, 4 buffers of the aged bit and 5
repair buffers. It moves, removes and resizes no frozen cell. The counter
joins ``clk`` chain 3, which grows from 632 to 635 flops.


14 Protocol models
==================

14.1 Models
-----------

The ordering rules of sections 3.6 to 4.3 and the resets of section 6 are
model-checked in two small Murphi models at the smallest size at which requests
collide. The pipeline model follows the slice as built (commit 5161612), and
``make model`` runs it three times, at its own size, in a credit run cut to 3
slots, 4 updates and 2 queries, the smallest size at which the buffer can fill,
and with the second revision's grant (``REVISION2``), in which a head that has
requested its bank for 2 cycles wins it over the lane. The model's age is 2,
because its three queries a run can hold a bank for three cycles at most, so
an age of 4 would never be reached.
The runs take place outside CI, on rumur 2025.02.02, each limited to five
minutes. Both models check ownership, data and order. The messages model also
checks deadlock, and the pipeline model, whose bounded runs end idle by design,
checks instead that the write buffer drains. The models are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Model
     - Covers and cuts
     - Leaves out
   * - Request and ring messages (``hiz_messages``)
     - The ring handshake with both resets asserted at any time, the update
       port's credit through the top's register into a slice queue of 4, and
       the zero fill. Configuration writes, residency writes and clears. One
       rule is one edge of one clock. An unexpected acknowledge, a packet
       forwarded unapplied, a stale packet applied, a command applied twice
       without a core reset, a transfer during the fill or without credit,
       and a queue overflow are errors.
     - Query lanes, read commands and their data, packets for other nodes,
       more than one node and the top's reset pipeline. It assumes that
       ``clk`` takes at least one edge in every ``ring_clk`` period.
   * - Slice pipeline (``hiz_pipeline``)
     - One rule is one ``clk`` edge. The tags, U1 and U2, the write buffer
       with a slot taken at acceptance, the bank grant, the query lane's
       stages with the Q1 bypass of the U2 decision, the Q2 cancel, the Q3
       match on frame and block, the row clear over a same-edge write, and
       the block-valid bits, against an in-order reference. It has no
       retired-write registers. Cut to one set of two ways, three pages of
       one surface, two blocks on one bank, one lane, at most 3 updates and
       3 queries a run (4 and 2 in the credit run), and queries to block 0
       only. It checks one frame for each page, block-valid bits and live
       slots that belong to their frame's page, one live slot for each word,
       tags and words that follow the reference, query results within the
       in-order outcomes and a write buffer that drains.
     - A second lane, ring commands in traffic and the command's kill of
       tags, surface enables, the mask arithmetic, the latency bound, and in
       the second-revision run a wait of 4 cycles.

The results are listed below.

=======================  =========  ===========  ====  =======
Run                      States     Rules fired  Time  Verdict
=======================  =========  ===========  ====  =======
``hiz_messages``         66,640     1,556,296    2 s   pass
``hiz_pipeline``         665,996    2,214,379    54 s  pass
``hiz_pipeline_credit``  1,165,779  2,980,106    72 s  pass
``hiz_pipeline_rev2``    711,642    2,301,852    51 s  pass
=======================  =========  ===========  ====  =======

The pipeline model passes the data check, DR-1 included, without retired-write
registers. With a register at the bank outputs (variant ``READ_REGISTER``) it
fails, because a write lands and frees its slot between the read and a match
taken one cycle late. The match must therefore stay in Q3 and travel with the
read data, or a retired-write register must hold each write for one cycle
(section 3.7).

14.2 Counterexamples
--------------------

With each fix below removed, the pipeline model gives the counterexample
listed. Each decided a rule of this specification. The slice bench run that
covers each is named, or the case is covered by the model only.

.. list-table::
   :header-rows: 1
   :widths: 5 20 29 28 18

   * - Case
     - Fix removed
     - Counterexample
     - Decision
     - Slice run
   * - A
     - Q1 bypass of the U2 decision
     - A query accepted the cycle after an allocating update misses.
     - Q1 takes the decision of U2 in the same cycle (section 3.8).
     - ``test=conflict``
   * - B
     - Q2 cancel
     - After an eviction, a query to page 0 is forwarded the bounds of
       page 1, the page that took its frame.
     - A query in flight on a frame that is evicted or invalidated is
       cancelled and returns 0 (sections 3.2 and 3.7).
     - ``test=conflict``
   * - C
     - Row clear over a write on one edge
     - The write wins over the row clear, and the new page reads the old
       page's bound.
     - The row clear wins, and the block reads full range (section 3.8).
     - ``test=alloc``
   * - D
     - Match in Q3 (variant ``READ_REGISTER``)
     - With a register at the bank outputs and the match taken one cycle
       later, a write lands and frees its slot between the read and the
       match, and the query misses it (DR-1).
     - No register at the bank outputs. The match is taken in Q3 and
       travels with the read data, and a bank-output register would need a
       retired-write register (section 3.7).
     - covered by the model only, because no bank-output register is built
   * - E
     - Cancel of the older write of a word
     - Two live slots hold one word.
     - A newer update to a word cancels the older buffered one, so at most
       one live slot matches (section 3.3).
     - ``test=conflict``
   * - F
     - Credit threshold
     - With the threshold one slot too loose, the write buffer overflows.
     - Ready only while the slots in use after the cycle leave room for the
       three transfers of the credit window (section 3.4, and the interface
       specification, section Credit rule at the slice).
     - ``test=workload``, and the credit assertion of every slice run
   * - G
     - Block-valid bit taken in the grant cycle (variant
       ``VALID_AT_REQUEST``, second-revision run)
     - An update is followed by three queries to its block. The third waits
       in Q2 while the aged update writes and leaves the buffer, and it uses
       the bit taken at its first request, which is clear (DR-22).
     - The block-valid bit is taken in the grant cycle, in both revisions
       (section 3.2).
     - ``test=review``, case 5

The messages model decided the minimum reset lengths (section 6.5). With a
reset shorter than the handshake needs, it applies a stale packet. The reset
runs of both benches, ``test=reset`` with ``kind=core``, ``kind=ring`` and
``kind=both``, cover the lengths.


15 Known risks
==============

The risks below are carried with their planned answers.

==============================================  ==============================================================
Risk                                            Planned answer
==============================================  ==============================================================
8 x 128 read pins into three 8:1 selects        facing pairs, first select level in each channel, channels judged at global routing
One-cycle grant fanning out to every bank       arbiters placed at their banks, request flops for each bank
Spine run of about 800 um in one cycle          port registers in regions 100 um in from each edge, met with 51.9 ps to spare in run top-place-3, a register region for each column if routing loses it
Typical-only SRAM views                         10% derate, figures marked as estimates
Top repeaters vary from 20,900 to 28,100        open, traced to the clock-path entries of the slice's timing view
Top drop with a grid that ends on M7            M7 straps fed at every chip M8 crossing, at most 10.8 um apart
==============================================  ==============================================================
