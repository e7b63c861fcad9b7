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

=====  ==============  =========  ==================  =========================================
Level  Module          Instances  Cells (estimate)    Macros
=====  ==============  =========  ==================  =========================================
Slice  ``hiz_slice``           8  26,000              8 ``fakeram_256x128``, 1 ``fakeram7_256x32``
Top    ``quincy_hiz``          1  14,000 of its own   8 ``hiz_slice``
=====  ==============  =========  ==================  =========================================

A slice has ``LANES`` query lanes (section 8) and one update port. Each result
covers a block of 256 pixels, so the unit tests 8 x ``LANES`` x 256 pixels per
cycle. At two lanes this is 4,096 pixels per cycle, which at 1.1 GHz gives
4.5 Tpixel/s. At three lanes it is 6,144 pixels per cycle and 6.8 Tpixel/s.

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
Query lane (x LANES)  ``hiz_query_lane``   input queue, plane to tile bounds, compare, result
Tag and residency     ``hiz_tag``          32 tags in flops, allocation, block-valid bits, residency reads
Bank crossbar         ``hiz_bank_xbar``    one arbiter per bank, address issue, read-data select
Update pipe           ``hiz_update_pipe``  input stages, write buffer, forwarding
Ring node             ``hiz_ring_node``    ring-clock packet stage, handshake to the core
Bank wrapper          ``hiz_bank_ram``     ``fakeram_256x128``
Residency wrapper     ``hiz_resid_ram``    ``fakeram7_256x32``
Clock gate wrapper    ``hiz_clock_gate``   ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``
Synchronizer wrapper  ``hiz_sync``         two-flop synchronizer, width by parameter
====================  ===================  ==============================================

3.2 Query pipeline
------------------

A query lane accepts one request per cycle into its input queue. The stages are
counted from the edge that accepts the request at the slice port.

=====  ======================================================================
Stage  Work
=====  ======================================================================
Q1     tag lookup in the request's set, bank and word select, plane terms ``7*dzdx``, ``15*dzdx``, ``7*dzdy``, ``15*dzdy``
Q2     bank arbitration and issue of address and enables to the bank pins, tile minimum and maximum, clamp to the range, bucket select
Q3     SRAM read (240 ps with the 10% derate of the typical-only view), 8:1 read select, forwarding match, register
Q4     block-valid and forwarding override, compare, mask register
Q5     result register at the port
=====  ======================================================================

The planned latency is 5 cycles against a bound of 7, absent bank conflicts.
The two spare cycles are kept for the read path, in case placed timing needs a
register at the bank outputs. A lane whose bank is taken by another requester
stalls at Q2, and its input queue holds what arrives meanwhile. Results leave a
lane in request order. The bound holds right after allocations and evictions as
well.

3.3 Update pipe
---------------

The update pipe accepts one update per cycle. U1 looks up the tag. U2 puts the
update into the write buffer, an in-order queue (four entries planned). The
buffer's head requests its bank and waits there while queries hold it. The
write replaces the whole word and sets the block's block-valid bit.
``update_ready`` is driven from the free buffer entries less the updates in U1
and U2, so every accepted update reaches the buffer two cycles after its
acceptance. Queue depths and the exact cases in which the pipe stalls are the
RTL's choice. They are visible only through ``*_ready`` and the credit rule of
the interface specification.

3.4 Bank arbitration
--------------------

Each bank has its own arbiter. In one cycle it takes the requests of the lanes
and of the write-buffer head, grants one, and drives the winner's address,
``ce_in`` and ``we_in`` to the bank. In the base revision a query always wins
over the update, and the lanes share a bank round-robin. Every requester stalls
on its own grant signal, so a change of the grant function (section 13) leaves
the stall logic alone. Arbitration and issue together take one cycle.

3.5 Ordering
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

3.6 Forwarding and cancellation
-------------------------------

The update pipe keeps each accepted update in its write buffer until its write.
After the write it keeps the update visible in a retired-write register for as
many cycles as a read can precede its compare, which is two cycles with the
planned pipeline and three with a register at the bank outputs. Each lane takes
its match in Q3, the cycle its read data returns, against the buffer and the
retired writes on the full address (surface, page, block). At Q4 the newest
match replaces both the word read and the block-valid bit.

Every request in flight carries its frame and page. Three events cancel the
requests in flight for the pages that lose their tag:

- the commit of an allocation, for the victim page,
- a residency word write, for the 32 pages that the word covers,
- a surface clear, for every page of that surface.

A cancelled update writes nothing, sets no block-valid bit and forwards to no
query. A cancelled query returns a mask of zero.

3.7 Tags and residency
----------------------

A lookup compares the four tags of the request's set, and also the allocation in
flight, if there is one. On a hit the block reads its bank word, or reads as
full range when its block-valid bit is clear. The block-valid bits are 32 x 64
flops, set by update writes and cleared by allocation.

Only updates allocate. A query that misses returns a mask of zero without
reading residency, and so does a query to a disabled surface. Allocating for a
query would evict a page with real bounds to hold full range.

An update that misses reads the residency bit of its page. If the page is not
resident, the update is dropped and nothing changes. If it is resident, the
allocation is committed. The victim is the set's lowest-numbered invalid way,
or, when every way is valid, the way named by the set's round-robin pointer.
The pointer is 2 bits for each set, resets to 0 and advances by one after each
eviction that it chose. The victim's tag is replaced, the frame's 64
block-valid bits are cleared, which is full range, and the update then writes
its own block. Clears and residency writes make ways invalid and leave the
pointers as they are.

Until the residency bit returns, the page is held in an allocation register
that every lookup also compares. A lookup of the victim page while its
allocation is in flight counts as a miss, and updates to the page being
allocated take its residency outcome. In the planned design one allocation is
in flight at a time and an update that misses while another is in flight waits
in U1. The RTL may use another mechanism that meets the ordering rules of
section 3.5.

A page enters the tags only when resident, and a residency write removes the
tags of every page it covers. Every page held in the tags is therefore
resident. Only the update pipe and the ring read the residency RAM, at most one
access per cycle, so residency never holds up a query.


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
addressed to its slice to the core and forwards it only after the core has
applied it. Other packets pass at once. Packets leave the ring in the order in
which they entered it. The packet fields, the operation codes and the slice
field rule are given in the interface specification, section Ring.

4.2 Handshake to the core
-------------------------

``hiz_ring_node`` owns every path between the clocks. It passes a packet to the
core domain through a four-phase level handshake, with a two-flop ``hiz_sync``
on the request and another on the acknowledge. The steps are listed below.

====  =====  =================================================================
Step  Side   Action
====  =====  =================================================================
1     ring   With the acknowledge seen low, the node raises the request and holds the packet stable.
2     core   The node's ``clk`` side sees the request and copies the packet. The core applies it, and the acknowledge rises with any read data.
3     ring   The node sees the acknowledge, takes the read data and drops the request.
4     core   The core sees the request low and drops the acknowledge.
5     ring   The node sees the acknowledge low and forwards the packet.
====  =====  =================================================================

The core applies a command only after its reset and the residency zero fill
have ended, and only in a cycle that it takes from the update lookup, so the
command falls between two updates. Every operation gives the same result when
applied twice, so an open request seen after a core reset is applied again.
The node never raises the request while its synchronized acknowledge is high.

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

Directions are those of the node. The core raises ``cmd_done`` only out of
reset, after the zero fill, and in a cycle taken from the update lookup.

4.3 Configuration
-----------------

The configuration register holds one enable for each surface and resets to all
disabled. The enables gate queries only. A query to a disabled surface returns
a mask of zero, and updates are processed whatever the enables.


5 Top
=====

The top takes every input port in a single register, drives every output port
from a register, and uses credit flow control toward the slices. Its
``query_ready`` and ``update_ready`` are registers driven from its count of the
credit that each slice grants. Every transfer accepted at the top reaches its
slice one cycle later, for queries and updates alike. An update accepted at the
top before a query is therefore accepted by the slice before that query, which
carries the ordering rules of section 3.5 to the top's ports. Results return
through one register stage.

Query lane ``n`` belongs to slice ``n / LANES`` and update group ``k`` to
slice ``k``. The update routing is fixed. A crossbar would let an update wait
at the top behind another port while later queries passed it.

The ring head sits at the northwest corner. It registers ``ring_in_*``, launches
packets into slice 0 and returns the packets from slice 7 on ``ring_out_*``.

If placed timing shows that the spine run to the far columns cannot close in
one cycle, a second register is placed at those columns for queries and
updates alike, and one for results. Only the latency at the slice ports is
bounded, and equal delay of queries and updates keeps the ordering.


6 Resets
========

6.1 Structure
-------------

The top synchronizes ``rst_n`` on ``clk`` and ``ring_rst_n`` on ``ring_clk``
once each, through ``hiz_sync``, and sends each to every slice over a reset
pipeline of equal depth. The top and all slices therefore leave each reset in
the same cycle. The slices take both resets as synchronous inputs. All logic is
reset synchronously, because no ASAP7 scan flop has an asynchronous reset. A
clock-gated register that has a reset value has its gate enabled while its
domain is in reset.

No port accepts a transfer while the logic behind it is in reset. The query and
update ports also refuse transfers until the residency zero fill has ended.

6.2 Core reset alone
--------------------

A core reset with the ring running has the effects below.

- The input queues, pipelines, write buffer and retired writes are emptied.
  Queries accepted before the reset return no result.
- Every tag and block-valid bit is cleared, the round-robin pointers return to
  0 and the allocation register is emptied.
- The surface enables return to all disabled.
- After the reset ends, the slice writes zeros to all 256 residency words, one
  word per cycle. It grants no credit at the query and update ports until the
  fill has ended.
- The core side of the handshake returns to idle with the acknowledge low and
  no copy held.
- The ring keeps running. A packet for the slice waits in its node, and an open
  request is applied after the zero fill.

6.3 Ring reset alone
--------------------

A ring reset with the core running has the effects below.

- Every packet register of the ring, in the top and in the slices, is emptied,
  and the packets in the ring are lost. ``ring_in_ready`` and
  ``ring_out_valid`` are low during the reset.
- The ring side of the handshake returns to idle with the request low. A command
  whose handshake had begun may or may not be applied.
- The core state (tags, bounds, residency, enables) is unchanged, and queries
  and updates go on.
- The node raises no request for a new packet until it sees the acknowledge
  low.

6.4 Both resets
---------------

With both resets asserted together, every effect of sections 6.2 and 6.3 takes
place. The first ring command is applied after the zero fill.

6.5 Minimum lengths
-------------------

Each reset must be held low at the top's port for at least the length below.
The reset pipeline carries the pulse to every slice at its full length. At the
slice ports the same lengths apply, counted in cycles of the reset's own clock.
These lengths are provisional until the ring and top RTL is complete.

==============  ==============  =====================  ==================================================
Reset           Clock           Minimum (provisional)  Reason
==============  ==============  =====================  ==================================================
``rst_n``       ``clk``         4 cycles               two for the synchronizer, one for an edge in its setup window, one spare
``ring_rst_n``  ``ring_clk``    4 cycles               two for the synchronizer, two for the node's acknowledge synchronizer to see the core drop the acknowledge
==============  ==============  =====================  ==================================================

The ring reset must outlast the core's answer to a falling request. The core
sees the request fall within three ``clk`` cycles, finishes any command it has
copied and drops the acknowledge, all well within one ``ring_clk`` cycle of
10 ns. Two more ``ring_clk`` cycles carry the low acknowledge through the
node's synchronizer, so the node leaves reset with the acknowledge seen low.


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

Setup uncertainty is 25 ps and hold uncertainty 8 ps on both clocks. Every path
between the clocks runs inside ``hiz_ring_node``, through a synchronizer or as
packet data that the handshake holds stable. These paths are bounded by a
maximum delay of one ``clk`` period (909 ps) that ignores clock latency, and
have no hold check.

7.2 Scan
--------

Every flop is a scan flop (``SDFH`` cells). A chain keeps to one clock domain
and holds about 700 flops, with a few places left for the second revision. The
slice has 9 chains, chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``, for
its about 5,400 flops. The chains are stitched by location after the first
global placement. The RTL leaves ``scan_in`` unread and ties ``scan_out`` to
0. Shift runs at 100 MHz on both clocks, so a full load of 700 flops takes
7 us.

At the top, the top's own chains come first, followed by chain ``c`` of slice
``s`` at index ``TOP_OWN_CHAINS + s * 9 + c``. The top has about 4,150 flops of
its own on ``clk`` at two lanes (2,256 query input, 1,696 update input, 80
result and 72 credit flops, and the reset pipelines), which take 6 or 7 chains,
and its ring flops take one more. The count ``TOP_OWN_CHAINS`` is set by the
RTL.

7.3 Clock gating and cells
--------------------------

Clock gates are ``ICGx1`` cells behind ``hiz_clock_gate``, with the test enable
on ``scan_en``. They gate the lane and update payload registers, the
block-valid rows and the configuration register.

Flops and clock buffers are LVT. Logic is LVT, with SLVT where timing needs it
and RVT where slack allows. SLVT cells make up at most 28% of the cells.


8 Size and the LANES rule
=========================

The cell budget of one slice is estimated below for two and three lanes. The
first synthesis replaces it. A lane carries about 830 flops and 16 adders,
which comes to about 5,000 cells.

===========================================  =========  =========
Unit                                         2 lanes    3 lanes
===========================================  =========  =========
Query lanes                                  10,000     15,000
Tag unit with block-valid bits               9,000      9,000
Update pipe                                  2,500      2,500
Bank crossbar                                2,500      3,500
Ring node, resets, clock gates               1,000      1,000
Total                                        25,000     31,000
===========================================  =========  =========

The slice holds about 5,400 flops at two lanes. At about 0.32 um2 a flop
(0.29 to 0.36 um2) they take 1,730 um2, and the other 19,600 cells at about
0.105 um2 take 2,060 um2, so the cell area at synthesis is about 3,800 um2. At
three lanes about 6,230 flops and 24,770 other cells come to about 4,600 um2.

``LANES`` is the number of query lanes of a slice, planned at 2 and allowed
from 1 to 3. It is set once, after the first synthesis of the full RTL, to the
value whose slice cell count lies nearest 26,000, and the cull rate follows. It
is kept in the common parameter header only, and ``hiz_slice`` is instantiated
at the top without a parameter override. At one lane the lane would never lose
its bank in the base revision, so its stall path would be synthesized away and
the second revision would need a new one. The plan is reworked before that
value is taken. The counts of the first synthesis are recorded below.

=====  ============  ====================  ======
LANES  Slice cells   Distance from 26,000  Chosen
=====  ============  ====================  ======
2      not yet run   not yet run           \-
3      not yet run   not yet run           \-
=====  ============  ====================  ======


9 Floorplans
============

9.1 Slice outline
-----------------

The slice is a rectangle near 1.5:1, sized at 52% starting utilization. Its
area follows from the macros and the cells at synthesis:

- banks: 8 x 16.72 x 84 um = 11,236 um2,
- residency RAM: 8.36 x 42 um = 351 um2,
- macros together: 11,587 um2,
- cells: about 3,800 um2,
- core area: (11,587 + 3,800) / 0.52 = 29,590 um2,
- width: sqrt(29,590 x 1.5) = 211 um, height: 29,590 / 211 = 140 um.

The core is near 211 x 140 um (29,540 um2, 52.1%), on the 0.27 um row grid. At
three lanes the same steps with 4,600 um2 of cells give 31,130 um2 and about
216 x 144 um. The final outline is set from the first synthesis.

9.2 Banks and channels
----------------------

The eight banks stand in one row along the south edge. Each bank has its 267
signal pins on M4 along one long side. The banks form four facing pairs, the
west bank of each pair placed ``MY`` and the east bank ``R0``, so the 2 x 267
pins of a pair open into one shared channel of 16 um. The read-data select of
the first level and the write-data fanout of each pair are placed in its
channel.

The row fits the width as follows. Four pairs take 4 x (2 x 16.72 + 16) =
197.8 um. The remaining 13.2 um of the 211 um width gives about 2 um between
pairs and 3.6 um at each end.

A channel sends its wires north. Each lane takes 128 bits of read data from
each pair, after the first select level, the update's 128 write-data bits
enter, and about 20 address, enable and select wires serve the two banks. This
is about 400 wires at two lanes and 530 at three. A 16 um channel has 444 M3
tracks (36 nm pitch) and 333 M5 tracks (48 nm pitch), 777 vertical tracks in
all, so the channel is 51% full at two lanes and 68% at three. The channels are
judged at global routing.

9.3 Logic band
--------------

The lanes, the tag unit and the update pipe fill the band between the banks and
the north edge, 140 - 84 = 56 um high less the bank halo, about 55 um. The
residency RAM (42 um high) stands in this band at the west end, placed ``MY``
so that its pins face the tag unit to its east.

9.4 Pins
--------

Every pin is on the north edge, which faces the spine, on M5. The query
and result pins take the west half, the update pins the east half, the ring
pins, ``ring_clk`` and ``ring_rst_n`` the west end, and ``clk``, ``rst_n`` and
the scan pins the middle. The pins are counted below.

=====================================  =========  =========
Pins                                   2 lanes    3 lanes
=====================================  =========  =========
Query and result (147 a lane)          294        441
Update (211 payload, valid, ready)     213        213
Ring (49 in, 49 out)                   98         98
Clocks and resets                      4          4
Scan (``scan_en``, 9 in, 9 out)        19         19
Total                                  628        775
=====================================  =========  =========

The 211 um edge has 4,395 M5 tracks, about seven for each pin at two lanes.

9.5 Reserved M6 bands
---------------------

The slice routes on M1 to M6. A third of its M6 tracks is left to the top, in
bands of at most 10 um that are kept free of slice routing and shown open in the
slice's abstract. M6 runs horizontally at a pitch of 64 nm, so the 140 um
height holds 2,187 tracks and a third of them is 729 tracks, or 46.7 um. Five
bands of 9.34 um (146 tracks each, 730 in all) are used, each centred in one of
five equal slots of 28 um. The gaps of 18.7 um between the bands hold the
slice's M6 supply straps and routing.

9.6 Top arrangement
-------------------

The slices stand in two rows of four about a central spine that runs east to
west, with channels of 10 um between neighbours. The south row is placed ``R0``
and the north row ``MX``, so the pin edges of both rows face the spine. The
ring runs in a loop from the northwest corner, with the slices placed as below.

=========  ========  ========  ========  ========
Row        Column 0  Column 1  Column 2  Column 3
=========  ========  ========  ========  ========
North      slice 0   slice 1   slice 2   slice 3
South      slice 7   slice 6   slice 5   slice 4
=========  ========  ========  ========  ========

The query and result ports, ``clk`` and ``rst_n`` are on the west edge at the
spine. The update ports and the scan ports are on the east edge at the spine.
The ring ports, ``ring_clk`` and ``ring_rst_n`` are at the northwest corner. The
top routes on M1 to M7 and may use the slices' reserved M6 bands for buses and
for its own supply straps.

9.7 Spine width
---------------

The spine width is set by the section that carries the most wires. Each lane
has 142 query wires (140 payload bits, valid and ready) and 5 result wires, 147
in all, so a slice has 294 at two lanes and 441 at three. Each update group has
213 wires. At a cut through the spine, the query buses of the slices east of
the cut cross it from the west, and the update and scan buses of the slices
west of the cut cross it from the east. Moving the cut east by one column
removes 2 x 294 query wires and adds 2 x 213 update and 2 x 18 scan wires, so
the fullest section is the west end, which carries every query bus:

- wires: 8 x 294 = 2,352 at two lanes, 8 x 441 = 3,528 at three,
- horizontal tracks: M4 at 48 nm and M6 at 64 nm give 20.8 + 15.6 = 36.5
  tracks per um,
- half of them kept for repeater access, vias and the spine's supply, 18.2
  wires per um,
- width: 2,352 / 18.2 = 129 um, taken as 130 um at two lanes, and
  3,528 / 18.2 = 194 um, taken as 195 um at three.

The reserved M6 bands over the slices are not counted. They stay free for the
top's supply straps and for relief at global routing.

9.8 Top outline
---------------

The top core follows from the slice outline, the channels and the spine:

- width: 4 x 211 + 3 x 10 = 874 um at two lanes, 4 x 216 + 3 x 10 = 894 um at three,
- height: 2 x 140 + 130 = 410 um at two lanes, 2 x 144 + 195 = 483 um at three.

The west edge at the spine offers 130 x 36.5 = 4,745 pin places on M4 and M6
for the 2,352 query and result pins at two lanes. The longest spine run, from
the west edge to the query pins of the east column, is about 800 um.


10 Power grid and IR drop
=========================

The slice grid has M1 rails on the cell rows with M2 followpins over them, M5
straps across the whole core, and M6 straps in the gaps between the reserved
bands. Over the banks the M5 straps reach the banks' M4 supply bars. The M6
straps are the slice's supply pins. No point under a band lies more than 4.7 um
(half a band) from an M6 strap, where one band of a third of the height would
leave about 22 um.

The top crosses the slices with M7 straps, which are its supply pins, and may
add its own straps in the reserved M6 bands. The chip feeds the M7 straps at
every crossing with its own M8 straps, whose pitch the integration notes state.
The top's drop analysis takes its sources at those crossings.

The static drop limit of 3% for each rail is shared between the levels, because
their drops add. The slice has 0.75% and the top 2.25%, which is 5.25 mV and
15.75 mV at the nominal 0.7 V. The top takes the larger share because its
straps carry the current of all eight slices, about 0.55 A for the unit, while
a slice strap carries only its own slice's current over a short run. The
analysis takes 3.5 mW for each ``fakeram_256x128`` and 0.8 mW for each
``fakeram7_256x32``, which is 28.8 mW of macro power in a slice and 230.4 mW in
the unit. Cell power comes from the activity of the sustained workload run.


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
registers. The time left inside is the period less the budget and the setup
uncertainty.

=============================  ============  ======  ===========
Ports                          Clock         Budget  Left inside
=============================  ============  ======  ===========
``query_*``, ``result_*``      ``clk``       410 ps  474 ps
``update_*``                   ``clk``       455 ps  429 ps
``ring_in_*``, ``ring_out_*``  ``ring_clk``  4.0 ns  5.975 ns
``scan_*`` (shift)             both          4.0 ns  5.975 ns
=============================  ============  ======  ===========

11.3 Slice port budgets
-----------------------

A path from a top port register to a slice input register, or from a slice
output register to a top result register, has one cycle of 909 - 25 = 884 ps.
The top's share covers the clock-to-output of its register and up to about
800 um of repeated wire, about 700 ps. The slice keeps the remaining 184 ps,
which covers a short route from the pin to a register placed beside it, or from
a register to the pin. The slice therefore registers every ``clk`` input,
resets included, next to its pin.

=================================================  ============  =======  ===========
Slice ports                                        Clock         Outside  Left inside
=================================================  ============  =======  ===========
``query_*`` and ``update_*`` inputs, ``rst_n``     ``clk``       700 ps   184 ps
``query_ready``, ``update_ready``, ``result_*``    ``clk``       700 ps   184 ps
``ring_in_*``, ``ring_out_*``, ``ring_rst_n``      ``ring_clk``  4.0 ns   5.975 ns
``scan_*`` (shift)                                 both          4.0 ns   5.975 ns
=================================================  ============  =======  ===========

If a column register is placed on the spine (section 5), the split is made
again for the shorter run.

11.4 Internal paths
-------------------

The design review of the plan found these paths to fit the cycle: the Q3 read
path (about 600 ps), the grant path from arbitration to the bank pins (about
500 ps) and the spine run (about 700 ps).


12 Verification
===============

A transaction-level reference model in SystemVerilog is written from this
specification. Each level has a self-checking testbench that compares every
result with the model: ``hiz_slice_tb`` for the slice and ``quincy_hiz_tb`` for
the top. The runs are listed below.

=================  =====  ==============================================================
Run                Bench  Covers
=================  =====  ==============================================================
``test=workload``  both   every lane and the update port busy on distinct banks, throughput, latency, activity for power
``test=conflict``  slice  bank-conflict stress with the ordering rules, forwarding sequences
``test=alloc``     slice  tag misses, allocation, eviction with writes buffered, non-resident updates
``test=ring``      slice  ring commands in traffic, residency writes under miss traffic and during the zero fill
``test=reset``     both   each reset alone and both together in mid-traffic and mid-handshake, at the minimum length, from a random start state
``test=bucket``    slice  the cull rule at equal buckets and at 0 and 0xFFFFFF
``test=order``     top    the ordering rules at the top's ports under slice backpressure
``test=mapping``   top    lane and group to slice mapping
=================  =====  ==============================================================

The workload run prints the lines below.

================================  ====================================================
Line                              Meaning
================================  ====================================================
``FIGURE cull_pixels_per_cycle``  pixels tested per cycle at the result ports, 256 for each result, over the steady window
``FIGURE query_lanes``            lanes per slice, ``LANES``
``FIGURE latency_cycles``         longest latency from request to result at the slice ports (slice bench)
================================  ====================================================

The slice bench must show at least 256 pixels per cycle for each lane and a
latency of at most 7 cycles. The top bench must show at least 2,048 pixels per
cycle for each lane of a slice, counted over the eight slices.


13 Second revision
==================

The second revision changes the grant rule. An update at the head of the write
buffer that has requested its bank in four cycles without a grant wins the bank
in the next cycle over both lanes. Its wait is therefore at most four cycles,
and a query can then lose its bank to an update, which counts as a bank
conflict. The ordering rules are unchanged. A wait counter is added to the head
entry and each bank's grant function is changed, with no new stall path.

The counter's flops sit on a clock leaf that runs while the head waits, and go
into chains with places to spare. The change is applied as a script on the
routed slice, within 80 added cells (about 55 are expected) and 300 moved
cells, with no macro or pin moved, the clock tree frozen and new flops on
existing clock leaves and scan chains. It is proved equivalent to the changed
RTL and signed off at both levels under its own configurations with the same
limits. Both revisions use the same port names.


14 Protocol models
==================

The ordering rules of sections 3.5 to 4.2 are model-checked in two small Murphi
models at the smallest size at which requests collide. One model covers the
request and ring messages, and one covers the slice pipeline cycle by cycle with
its tables and only the stalls and bypasses stated here. Both check ownership,
data, order and deadlock. Their results are recorded below.

=========================  ==============  ========================================
Model                      Result          Decisions and omissions
=========================  ==============  ========================================
Request and ring messages  not yet run
Slice pipeline             not yet run
=========================  ==============  ========================================


15 Known risks
==============

The risks below are carried with their planned answers.

==============================================  ==============================================================
Risk                                            Planned answer
==============================================  ==============================================================
8 x 128 read pins into two 8:1 selects          facing pairs, first select level in each channel, channels judged at global routing
One-cycle grant fanning out to every bank       arbiters placed at their banks, request flops duplicated for each bank column
Spine run of about 800 um in one cycle          port registers at the edges, a column register if placed timing needs it
Typical-only SRAM views                         10% derate, figures marked as estimates
LANES = 1 chosen by the count                   plan reworked before that value is taken
Top drop with a grid that ends on M7            M7 straps fed at every chip M8 crossing, top straps in the reserved M6 bands
==============================================  ==============================================================
