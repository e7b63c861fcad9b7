..
   ------------------------------------------------------------------
   top-fp-bands.rst  the top's buses in the slices' M6 bands
   ------------------------------------------------------------------

==========================================================
Runs band-1 to band-10: the top's buses in the M6 bands
==========================================================

1 Cause
=======

Release 1.1's top is 888.192 x 442.80 um, 393,291 um2, 3.5% over the target of
380,000 um2, because the router kept every bus in the spine and left the
slices' reserved M6 bands empty (pending row ``top_area``, record top-fp).
Each floorplan of record top-fp kept all port registers and repeaters in the
spine, so a band wire could only be repeated where it came back to the
spine, and the band was always a detour. The runs below place the ends of
each band wire beside the band, so that the band is its shortest path
(specification, section 9.10).

All ran from the scripts of the band plan with the routed slice of release
1.0 (``final.def`` sha256 44f050b8..., unchanged), the top's stages at four
threads, the repairs of release 1.2 (design repair without SLVT, setup
repair aiming at +25 ps) and the extraction of the routed top by
``flow/top/extract.tcl``, which equals sign-off's (record rc-correlation-1).
Setup is the worst slack at SS and hold at FF; "GR" is read at the end of the
global-route stage on its estimate, "routed" on the extraction of the routed
DEF. Cuts are read by ``make top-groute-reads``: the spine's nets and the
bands' nets across a cut 60 um in from the west edge (the busiest of record
top-fp), and the bands' share of their track length with wire on it.

2 Runs
======

=======  ==============================================  =========  =========  ==========  ======  ===============================
Run      Plan                                            Spine      Die (um2)  GR setup    GR      Result
                                                                               / hold      bands
=======  ==============================================  =========  =========  ==========  ======  ===============================
band-1   column 3's payload (864 wires) in the bands,    116.37 um  364,274    -278.6      47%     each 220 um band segment read
         registers in the west margin, a repeater in                           / +7.2              200 to 300 ps with 73 to 82 fF,
         each of three 5.0 um channels                                                             routes hopping between bands
band-2   registers in the middle channel, a repeater in  116.37 um  366,733    -120.4      \-      559 ps of slew at a register
         each other channel; 7.0 um channels                                   / +8.3              after 221 um of band
band-3   column 1's payload, 365 a row (730) on every    121.50 um  369,660    -539.9      17%     the registers' wires to the
         second track, registers in the channel west                           / -113.7            slice pins took the spine's edge:
         of column 1, no repeater                                                                  3,382 nets east of the channel
band-4   spine sized on the cut east of that channel     128.25 um  375,669    -446.5      \-      setup repair taken back: hold at
                                                                               / -19.3             the registers, 86 ps of clock
                                                                                                   after the port's reference, had
                                                                                                   no net it could pad
band-5   a landing buffer ends each input wire beside    128.25 um  375,669    -149.8      17%     repair stopped at -184.9 ps on
         its register                                                          / +3.2              a band register
band-6   the wires from the ports held to M6 alone       128.25 um  375,669    -41.7       16%     no more hopping; overflow 10
                                                                               / +2.9              tracks
band-7   setup repair at global route at a higher        128.25 um  375,669    +18.0       16%     routed +34.6 / -0.7, trimmed to
         price in area                                                         / +5.5              +30.0 / +10.1; DRC 96 (supply
                                                                                                   bridges' vias); 166 pins over
                                                                                                   the 320 ps slew limit
band-9   the review's fixes (section 3)                  128.25 um  375,715    -57.7       16%     routed DRC 0, -14.9 / +5.3; 50
                                                                               / +8.1              pins over the slew limit, up to
                                                                                                   430 ps
band-10  every third band track (245 a row, 490), setup  130.68 um  377,878    -2.4        11%     detailed routing stopped at
         repair closing every end within reach                                 / +5.5              14,680 violations; 47 pins over
                                                                                                   the slew limit, up to 408 ps
=======  ==============================================  =========  =========  ==========  ======  ===============================

Run band-8 was band-7 with the supply bridges' vias corrected and was
stopped for band-9, which holds the same correction.

3 Findings
==========

**One slice between cells.** No cell stands over a slice, so a band wire can
only be repeated or registered in a channel or a margin, about 220 um apart.
At global route each such segment read 200 to 300 ps (band-1, band-2), and
on the routed layouts the inputs that cross column 0 unrepeated read up to
492 ps of slew from the constraints' BUFx4 driver (band-7) and up to 430 ps
from a BUFx12f in the west margin (band-9), against 320 ps. In sign-off's
extraction a band input of 224 um holds about 60 fF, 54 of it coupling to the
band wires two tracks away, and one straight segment of 2.1 to 2.6 kOhm that
carries all of it at its far end (record rc-correlation-1); the wire alone
gives close to 300 ps of slew, so no driver brings it under the limit.

**Registers and repeaters beside the bands.** Registers in the channel west of
column 1 (band-3 onwards) give each band wire one crossing of column 0 from
its port and a short run over column 1 to its pin. From the register to the
pin, the way down the channel and along the spine's edge is as short as the
way along the band and down on M7, and the router took it for most wires
(band-3), so the spine is sized on the cut east of the channel with all band
wires in it (band-4 onwards).

**Holding the band wires.** The band wires' nets are held from design repair,
which would otherwise buffer them over the slices. Hold repair then cannot
pad the inputs, whose registers stand up to 134 um from the spine and get the
clock 86 ps after the port's reference; a landing buffer beside each register
ends the held wire (band-5). The global-route estimate reads the long M6 runs
slower than sign-off does (1.41 times the resistance, record
rc-correlation-1), so setup repair stopped at band endpoints it could not
change (band-5, band-9) until it was told to close every end within reach
(band-10).

**Supply beside the bands.** The channel's rows take their rails from M5
straps that run down the channel to the spine; short M6 bridges between the
bands join them to the M7 straps. The first bridges took the slices' taller
M6 to M7 via and broke the layer's rectangle rule in 96 places (band-7);
the vias are now chosen to the bridge's height (band-9: no violation).

4 Run band-10 and the outcome
=============================

Run band-10 took every third band track, 49 wires a band and 490 in all, to
lower the band wires' coupling to each other, and let setup repair at global
route close every end within reach. The spine grew to 130.68 um with the
wires that stay in it, and the die to 377,878 um2. Global route ended at
-2.4 ps setup and +5.5 ps hold with 14 tracks of overflow. Detailed routing
fell from 156,722 violations after its first pass to 14,680 after 20 passes
and stopped there, reporting that the count fell too little from its peak;
its partly routed layout read -15.2 ps setup at SS, -25.4 ps hold at FF and
47 landing buffers over the slew limit, up to 408 ps.

No band floorplan met all of the release's bars:

==================  =========================  ==============================
Bar                 Best band run              Figure
==================  =========================  ==============================
die of 380,000 um2  band-9                     375,715 um2
detailed routing    band-9                     0 violations
setup at SS         band-7                     +30.0 ps (flow; sign-off's
                                               extraction)
hold at FF          band-7                     +10.1 ps
slew of 320 ps      none                       50 pins over (band-9), 47
                                               (band-10)
==================  =========================  ==============================

What limits it: a band wire must cross a whole slice, 224 um of M6, between
two cells, and sign-off's extraction reads that run with close to 300 ps of
slew from the wire alone, since it hangs the run's coupling on its far end;
the strongest driver of the kit leaves tens of such wires over 320 ps, and
halving their coupling to each other (band-10) did not bring them under it.
The band plan is therefore not released. The scripts of these runs are
commit 37c53ef (band-1 to band-9 ran from its earlier states, with the
settings given above); commit 8971025 took them out again, and
the released floorplan is release 1.1's (specification, section 9.10).

The congestion maps of runs band-1, band-3, band-5, band-6, band-7, band-9
and band-10 are in runs/images (horizontal wire against the tracks, red over
full). Runs band-2 and band-4 have none: their global-route databases were
overwritten by the next run before the map was drawn. The spine's cut counts
of run band-1 were read before ``make top-groute-reads`` learnt to leave the
channels' rows out of the spine; its band figures are unaffected.
