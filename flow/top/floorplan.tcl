# ------------------------------------------------------------------
# floorplan.tcl  top outline, slice rows, spine, pins and taps
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Slices
# ==================================================================

# Slice s is found by the last number in its instance name. The north
# row holds slices 0 to 3 from west to east and the south row 4 to 7
# from east to west, so the ring runs from the northwest corner through
# neighbours only and returns beside its head.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hiz_slice"} {
        set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
        dict set slices $index $inst
    }
}
if {[dict size $slices] != 8} {
    error "expected 8 hiz_slice instances, found [dict size $slices]"
}
set master  [[dict get $slices 0] getMaster]
set slice_w [expr {double([$master getWidth])  / $dbu}]
set slice_h [expr {double([$master getHeight]) / $dbu}]

proc column {index} {
    expr {$index < 4 ? $index : 7 - $index}
}

# ==================================================================
# Spine
# ==================================================================

# Reserved M6 bands: the stretches of the slice's height that its
# abstract leaves open on M6. A wire in a band keeps its spacing from
# the obstructions on both sides, and the slice may stand anywhere on
# the track grid, so a band counts the whole pitches that fit in the
# room left for the wire's centre line.
set m6       [$tech findLayer M6]
set m6_pitch [expr {double([$m6 getPitch]) / $dbu}]
set m6_keep  [expr {(double([$m6 getWidth]) / 2 + [$m6 getSpacing]) / $dbu}]
set closed {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend closed [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set bands {}
set low 0.0
foreach box [lsort -real -index 0 $closed] {
    lassign $box box_lo box_hi
    if {$box_lo > $low} {
        lappend bands [list $low $box_lo]
    }
    set low [expr {max($low, $box_hi)}]
}
if {$low < $slice_h} {
    lappend bands [list $low $slice_h]
}
set band_tracks 0
foreach band $bands {
    lassign $band band_lo band_hi
    incr band_tracks [expr {int(floor(($band_hi - $band_lo - 2 * $m6_keep) / $m6_pitch))}]
}

# Band wires. The payload wires of the query and result buses of column
# BAND_COLUMN (all but each lane's valid and ready wires, which meet the
# credit logic) run from their ports on the west edge along the M6
# bands over column 0 to their port registers, which stand in the
# channel west of that column level with the band, and on along the band
# to a drop on M7 to their slice pin (specification, section 9.10). Each
# band carries BAND_FILL of its tracks, every third track at 0.34:
# sign-off's extraction hangs a long segment's coupling on its far end,
# and with every second track taken the band wires' coupling to each
# other (about 54 of their 60 fF) gave up to 430 ps of slew at the
# channel (run band-9 of record top-fp-bands). The slice pins nearest
# the channel take the bands; the rest of the column's wires stay in the
# spine.
set band_column $::env(BAND_COLUMN)
set band_fill   $::env(BAND_FILL)
proc band_pin {name} {
    expr {([string match query_* $name] || [string match result_* $name]) &&
          ![regexp {^(query|result)_(valid|ready)(\[|$)} $name]}
}
set band_share {}
foreach band $bands {
    lassign $band band_lo band_hi
    set tracks [expr {int(floor(($band_hi - $band_lo - 2 * $m6_keep) / $m6_pitch))}]
    lappend band_share [expr {int(floor($tracks * $band_fill))}]
}
set band_room 0
foreach share $band_share {
    incr band_room $share
}
set candidates {}
foreach mterm [$master getMTerms] {
    if {[band_pin [$mterm getName]]} {
        lappend candidates [list [[$mterm getBBox] xCenter] [$mterm getName]]
    }
}
set band_pin_names {}
foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$band_room - 1}]] {
    dict set band_pin_names [lindex $candidate 1] 1
}
puts [format "slice abstract: %d M6 bands, %d tracks a slice; %d of column %d's %d payload wires a row in the bands (%s)" \
    [llength $bands] $band_tracks [dict size $band_pin_names] $band_column [llength $candidates] $band_share]

# Query and result buses enter from the west edge, update buses from the
# east edge. A cut across the spine between columns j-1 and j crosses
# the west buses of columns j and up and the east buses of the columns
# below j; the spine carries the largest such cut on its horizontal
# layers. The band wires leave the spine's count.
set west_bits   [lrepeat 4 0]
set east_bits   [lrepeat 4 0]
set west_pins_x {}
dict for {index inst} $slices {
    set col [column $index]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {[string match query_* $name] || [string match result_* $name]} {
            if {$col == $band_column && [dict exists $band_pin_names $name]} continue
            lset west_bits $col [expr {[lindex $west_bits $col] + 1}]
            if {$col == 0} {
                lappend west_pins_x [expr {double([[[$iterm getMTerm] getBBox] xCenter]) / $dbu}]
            }
        } elseif {[string match update_* $name]} {
            lset east_bits $col [expr {[lindex $east_bits $col] + 1}]
        }
    }
}

# The clock and the core reset run the spine's length, so they join
# every cut; their ports stand between the rows.
set spine_middle {clk rst_n}
set worst_cut 0
for {set cut 0} {$cut <= 4} {incr cut} {
    set wires [llength $spine_middle]
    for {set col 0} {$col < 4} {incr col} {
        if {$col >= $cut} {
            incr wires [lindex $west_bits $col]
        } else {
            incr wires [lindex $east_bits $col]
        }
    }
    puts [format "spine cut %d: %5d wires" $cut $wires]
    set worst_cut [expr {max($worst_cut, $wires)}]
}

# Between the west edge and the west port registers, PORT_INSET in, the
# busiest cut also carries the wires that run from those registers back
# west to column 0's query and result pins. record top-fp found it about
# 60 um in from the edge; the slice pins west of that cut are counted.
# Other nets cross there too (the spine's own logic, scan, reset and
# clock): CUT_OTHERS, from the routed top of release 1.1, whose cut
# counted 3,916 nets against 3,530 + 96 of these two kinds (record
# top-fp, run top-fp-16).
set return_cut 60.0
set returns 0
foreach x $west_pins_x {
    if {$::env(MARGIN_W) + $x < $return_cut} {
        incr returns
    }
}
set busiest [expr {$worst_cut + $returns + $::env(CUT_OTHERS)}]
puts [format "busiest cut: %d wires at the west end, %d back to column 0 west of %.0f um, %d others, %d in all" \
    $worst_cut $returns $return_cut $::env(CUT_OTHERS) $busiest]

# East of the channel that holds the band wires' registers, the way
# from a register to its slice pin is as short down the channel and
# along the spine's edge as along the band and down on M7, so the
# router may take either: the cut there counts the band wires too
# (run band-3 of record top-fp-bands).
set band_wires [expr {2 * [dict size $band_pin_names]}]
set east_cut [expr {$band_wires + $::env(CUT_OTHERS) + [llength $spine_middle]}]
for {set col 0} {$col < 4} {incr col} {
    incr east_cut [lindex [expr {$col >= $band_column ? $west_bits : $east_bits}] $col]
}
puts [format "cut east of the registers' channel: %d wires, %d of them band wires, %d others" \
    $east_cut $band_wires $::env(CUT_OTHERS)]
set busiest [expr {max($busiest, $east_cut)}]

# The spine's M4 and M6 tracks are filled to CUT_FILL at the busiest cut:
# detailed routing completed with 70 to 72% there and did not at 79%
# (record top-fp). The rest is left for the wiring of the spine's own
# registers, the supply straps on M6 and the vias of the drops to the
# slice pins on M5.
set cut_fill   $::env(CUT_FILL)
set row_h      0.27
set m4_pitch   [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
set tracks_per_um [expr {1.0 / $m4_pitch + 1.0 / $m6_pitch}]
set spine_rows [expr {int(ceil($busiest / ($tracks_per_um * $cut_fill) / $row_h))}]
set spine_h    [expr {$spine_rows * $row_h}]
puts [format "spine: %d wires at the busiest cut, %.2f tracks/um, %.0f%% fill -> %.2f um (%d rows)" \
    $busiest $tracks_per_um [expr {100 * $cut_fill}] $spine_h $spine_rows]

# ==================================================================
# Outline
# ==================================================================

# The west margin carries the ring and scan wires from the corners down
# to the spine on M3 and M5, and the band wires from their ports into
# the bands. The channels between neighbouring slices hold the band
# wires' repeaters and port registers, level with the bands; they are
# CHANNEL wide, within the 10 um limit.
set channels   $::env(CHANNELS)
if {[llength $channels] != 3} {
    error "CHANNELS needs the widths of the 3 channels, west to east"
}
# A slice stands on the 48 nm grid of its pins' tracks, so its west edge
# is rounded up to it; a channel is at least its width.
proc slice_x {col} {
    global margin_w slice_w channels
    set x $margin_w
    for {set c 0} {$c < $col} {incr c} {
        set x [expr {ceil($x / 0.048 - 1e-6) * 0.048 + $slice_w + [lindex $channels $c]}]
    }
    expr {ceil($x / 0.048 - 1e-6) * 0.048}
}
set margin_w   $::env(MARGIN_W)
set core_west  $::env(CORE_WEST)
set margin_e   5.4
set margin_ns  2.7
set site_w     0.054

set die_w [expr {[slice_x 3] + $slice_w + $margin_e}]
set die_w [expr {ceil($die_w / $site_w) * $site_w}]
set die_h [expr {2 * $margin_ns + 2 * $slice_h + $spine_h}]
set die_h [expr {ceil($die_h / $row_h) * $row_h}]
set spine_lo [expr {$margin_ns + $slice_h}]
set spine_hi [expr {$spine_lo + $spine_h}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_west $margin_ns [expr {$die_w - $margin_e}] [expr {$die_h - $margin_ns}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um (%.0f um2), spine %.3f to %.3f um" $die_w $die_h [expr {$die_w * $die_h}] \
    $spine_lo $spine_hi]

# ==================================================================
# Slice rows
# ==================================================================

# Both rows turn their pin edge to the spine: the south row as drawn,
# the north row mirrored about its x axis.
dict for {index inst} $slices {
    set x [slice_x [column $index]]
    if {$index < 4} {
        set y $spine_hi
        set orient MX
    } else {
        set y $margin_ns
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
}
foreach inst [dict values $slices] {
    set box [$inst getBBox]
    puts [format "%-24s %s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ==================================================================
# Standard cell rows
# ==================================================================

# The top's own cells stand in the spine, one row clear of the slice
# edges so that the slice pins keep their access, and beside the bands,
# level with each band and up to CHANNEL_REACH above and below it: in
# the west margin for the buffers that drive the band wires from their
# ports, and in the channel west of the band column for the band wires'
# port registers. Those rows keep CELL_CLEARANCE from the slices.
set row_lo [expr {$spine_lo + $row_h}]
set row_hi [expr {$spine_hi - $row_h}]

# the bands in die coordinates, south row then north row, each nearest
# the spine first
set band_boxes {}
foreach row {south north} {
    set boxes {}
    foreach band $bands {
        lassign $band lo hi
        if {$row eq "south"} {
            lappend boxes [list [expr {$margin_ns + $lo}] [expr {$margin_ns + $hi}]]
        } else {
            lappend boxes [list [expr {$spine_hi + $slice_h - $hi}] [expr {$spine_hi + $slice_h - $lo}]]
        }
    }
    # the band nearest the slice's pin edge, and so the spine, first
    dict set band_boxes $row [lsort -real -index 0 -decreasing $boxes]
    if {$row eq "north"} {
        dict set band_boxes $row [lsort -real -index 0 -increasing $boxes]
    }
}

set clearance $::env(CELL_CLEARANCE)
proc on_site {x} {
    global core_west site_w
    expr {$core_west + ceil(($x - $core_west) / $site_w - 1e-6) * $site_w}
}
# x stretches beside the bands: the west margin, for the buffers that
# drive the band wires from their ports, and the channels
set margin_x [list $core_west [expr {$margin_w - $clearance}]]
set channel_x {}
for {set col 0} {$col < 3} {incr col} {
    set x0 [expr {[slice_x $col] + $slice_w}]
    lappend channel_x [list [on_site [expr {$x0 + $clearance}]] [expr {[slice_x [expr {$col + 1}]] - $clearance}]]
}
# of the channels, rows stand only in the one west of the band column
set row_channel [expr {$band_column - 1}]
# allowed boxes beside the bands: {x0 x1 y0 y1}
set reach $::env(CHANNEL_REACH)
set side_boxes {}
dict for {row boxes} $band_boxes {
    foreach box $boxes {
        lassign $box lo hi
        foreach stretch [list $margin_x [lindex $channel_x $row_channel]] {
            lappend side_boxes [list {*}$stretch [expr {$lo - $reach}] [expr {$hi + $reach}]]
        }
    }
}

set kept 0
set added 0
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0  [expr {double([$box yMin]) / $dbu}]
    set y1  [expr {double([$box yMax]) / $dbu}]
    if {[$box yMin] >= round($row_lo * $dbu) && [$box yMax] <= round($row_hi * $dbu)} {
        incr kept
        continue
    }
    set orient [$row getOrient]
    set name   [$row getName]
    odb::dbRow_destroy $row
    set part 0
    foreach side $side_boxes {
        lassign $side x0 x1 b0 b1
        if {$y0 < $b0 - 1e-6 || $y1 > $b1 + 1e-6} continue
        set x0 [on_site $x0]
        set sites [expr {int(floor(($x1 - $x0) / $site_w + 1e-6))}]
        if {$sites < 10} continue
        odb::dbRow_create $block ${name}_side[incr part] $site [expr {round($x0 * $dbu)}] [$box yMin] \
            $orient HORIZONTAL $sites [$site getWidth]
        incr added
    }
}
puts [format "rows: %d in the spine, %d beside the bands" $kept $added]

# Placement blockages over both slice rows keep the placer and the
# repairs from putting cells where no row is: over the slices, the east
# margin, and the stretches of the west margin and channels between the
# bands.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set strips [list [list {*}$margin_x open]]
for {set col 0} {$col < 4} {incr col} {
    set x0 [slice_x $col]
    set x1 [expr {$x0 + $slice_w}]
    set before [expr {$col == 0 ? [lindex $margin_x 1] : [lindex $channel_x $col-1 1]}]
    lappend strips [list $before $x0 closed] [list $x0 $x1 closed]
    if {$col < 3} {
        lappend strips [list $x1 [lindex $channel_x $col 0] closed] \
            [list {*}[lindex $channel_x $col] [expr {$col == $row_channel ? "open" : "closed"}]]
    } else {
        lappend strips [list $x1 $core_x1 closed]
    }
}
set blockages 0
foreach {area_lo area_hi} [list $core_y0 $row_lo $row_hi $core_y1] {
    foreach strip $strips {
        lassign $strip x0 x1 kind
        if {$x1 - $x0 < 1e-6} continue
        set open {}
        if {$kind eq "open"} {
            foreach side $side_boxes {
                lassign $side s0 s1 b0 b1
                if {abs($s0 - $x0) < 1e-6 && $b1 > $area_lo && $b0 < $area_hi} {
                    lappend open [list [expr {max($b0, $area_lo)}] [expr {min($b1, $area_hi)}]]
                }
            }
        }
        set y $area_lo
        foreach gap [lsort -real -index 0 $open] {
            lassign $gap g0 g1
            if {$g0 > $y + 1e-6} {
                create_blockage -region [list $x0 $y $x1 $g0]
                incr blockages
            }
            set y [expr {max($y, $g1)}]
        }
        if {$area_hi > $y + 1e-6} {
            create_blockage -region [list $x0 $y $x1 $area_hi]
            incr blockages
        }
    }
}
puts "rows: $blockages placement blockages around them"

# ==================================================================
# Pins
# ==================================================================

# Slots on the horizontal layers along one edge, every step-th track of
# M4 and M6, from the top of the range down.
proc edge_slots {low high {step 2}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set slots {}
    foreach layer {M4 M6} {
        set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set index 0
        foreach y [$grid getGridY] {
            set y [expr {double($y) / $dbu}]
            if {$y >= $low && $y <= $high && ([incr index] - 1) % $step == 0} {
                lappend slots [list $y $layer]
            }
        }
    }
    lsort -real -decreasing -index 0 $slots
}

proc place_edge {ports slots x} {
    if {[llength $ports] > [llength $slots]} {
        error "[llength $ports] pins for [llength $slots] slots"
    }
    foreach port $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
        lassign $slot y layer
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

# Each top bus is the slice's bus widened eight times, so bit b belongs
# to slice b / (width / 8) and to the slice pin of the same name at bit
# b % (width / 8). Where a slice pin stands along the slice edge decides
# where its port stands along the die edge, so the buses fan out to the
# slices without crossing.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    lsort -dictionary $names
}

proc slice_of {name widths} {
    regexp {^([^\[]+)\[(\d+)\]$} $name -> bus bit
    set per_slice [expr {[dict get $widths $bus] / 8}]
    set inner     [expr {$bit % $per_slice}]
    list [expr {$bit / $per_slice}] [expr {$per_slice > 1 ? "$bus\[$inner\]" : $bus}]
}

# Spine slots: the north row's buses from the top down and the south
# row's from the bottom up, the column that the buses reach first
# outermost, clock and core reset between the rows. A pin takes every
# second track while those suffice. Where they run short, as on the west
# edge, every track of M4 and M6 is a slot, and the slots left free are
# spread evenly among the pins.
proc place_spine_edge {master patterns from_west x middle low high {skip {}}} {
    set names  {}
    set widths {}
    foreach name [ports_matching $patterns] {
        regexp {^([^\[]+)} $name -> bus
        dict incr widths $bus
        if {![dict exists $skip $name]} {
            lappend names $name
        }
    }
    set keyed {}
    foreach name $names {
        lassign [slice_of $name $widths] slice pin
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "hiz_slice has no pin $pin for port $name"
        }
        set x_pin [[$mterm getBBox] xCenter]
        set col   [column $slice]
        if {!$from_west} {
            set x_pin [expr {-$x_pin}]
            set col   [expr {3 - $col}]
        }
        lappend keyed [list [expr {$slice < 4}] $col $x_pin $name]
    }
    set upper {}
    set lower {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lassign $item north col x_pin name
        if {$north} {
            lappend upper $name
        } else {
            lappend lower $name
        }
    }
    set pins [expr {[llength $upper] + [llength $lower] + [llength $middle]}]
    set slots [edge_slots $low $high 2]
    if {[llength $slots] < $pins} {
        set slots [edge_slots $low $high 1]
    }
    set free [expr {[llength $slots] - $pins}]
    if {$free < 0} {
        error "spine edge needs [expr {-$free}] more slots"
    }
    puts [format "edge at x %.3f: %d pins on %d slots" $x $pins [llength $slots]]
    set ordered [concat $upper $middle [lreverse $lower]]
    for {set index 0} {$index < $pins} {incr index} {
        set port [lindex $ordered $index]
        lassign [lindex $slots [expr {$index * [llength $slots] / $pins}]] y layer
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

# Rasterizer on the west edge, backend on the east edge, both at the
# spine. The ring and scan wires come down the west margin and turn
# into the spine at its northwest and southwest corners, so the query
# pins leave them one horizontal track each at those ends.
set ring_ports [concat ring_clk ring_rst_n [ports_matching {ring_in_* ring_out_*}]]
set test_ports [concat scan_en [ports_matching {scan_in* scan_out*}]]
set ring_keep [expr {ceil([llength $ring_ports] / $tracks_per_um / $row_h) * $row_h}]
set test_keep [expr {ceil([llength $test_ports] / $tracks_per_um / $row_h) * $row_h}]
puts [format "west edge: %.2f um kept for the ring wires, %.2f um for scan" $ring_keep $test_keep]
# The band wires' ports stand on the west edge level with their band,
# on the band's M6 tracks. In each row the band ports are taken in the
# order of their slice pins from east to west and fill the bands from
# the one nearest the spine, in equal shares, each share spread evenly
# over its band's tracks.
set band_ports {}
set row_ports {north {} south {}}
set west_names [ports_matching {query_* result_*}]
set west_widths {}
foreach name $west_names {
    regexp {^([^\[]+)} $name -> bus
    dict incr west_widths $bus
}
foreach name $west_names {
    lassign [slice_of $name $west_widths] slice pin
    if {[column $slice] != $band_column || ![dict exists $band_pin_names $pin]} continue
    set x_pin [[[$master findMTerm $pin] getBBox] xCenter]
    dict set band_ports $name 1
    dict lappend row_ports [expr {$slice < 4 ? "north" : "south"}] [list $x_pin $name]
}
set m6_grid [$block findTrackGrid $m6]
set band_pins 0
dict for {row ports} $row_ports {
    # the result mask wires first, so that they take the band nearest
    # the spine: the slice's outputs drive them, through the shortest
    # climb; then the query wires from east to west
    set results {}
    set queries {}
    foreach port [lsort -integer -decreasing -index 0 $ports] {
        if {[string match result_* [lindex $port 1]]} {
            lappend results $port
        } else {
            lappend queries $port
        }
    }
    set ports [concat $results $queries]
    set boxes [dict get $band_boxes $row]
    set share [expr {int(ceil(double([llength $ports]) / [llength $boxes]))}]
    for {set band 0} {$band < [llength $boxes]} {incr band} {
        lassign [lindex $boxes $band] lo hi
        set tracks {}
        foreach y [$m6_grid getGridY] {
            set y [expr {double($y) / $dbu}]
            if {$y >= $lo + $m6_keep && $y <= $hi - $m6_keep} {
                lappend tracks $y
            }
        }
        # the first and last track stay free: a slice wire may run at the
        # band's edge
        set tracks [lrange $tracks 1 end-1]
        set these [lrange $ports [expr {$band * $share}] [expr {($band + 1) * $share - 1}]]
        if {[llength $these] > [llength $tracks]} {
            error "[llength $these] band wires for [llength $tracks] tracks in band $band of the $row row"
        }
        set count [llength $these]
        for {set index 0} {$index < $count} {incr index} {
            set y [lindex $tracks [expr {$index * [llength $tracks] / $count}]]
            place_pin -pin_name [lindex $these $index 1] -layer M6 -location [list 0 $y] -force_to_die_boundary
            incr band_pins
        }
        puts [format "band %d of the %s row, %.3f to %.3f um: %d wires on %d tracks" $band $row $lo $hi \
            $count [llength $tracks]]
    }
}
puts "west edge: $band_pins band ports"

place_spine_edge $master {query_* result_*} 1 0      $spine_middle \
    [expr {$spine_lo + $test_keep}] [expr {$spine_hi - $ring_keep}] $band_ports
place_spine_edge $master {update_*}         0 $die_w {}          $spine_lo $spine_hi

# ring at the northwest corner, test ports at the southwest corner
place_edge $ring_ports [edge_slots [expr {$spine_hi + 1}] [expr {$die_h - 1}]] 0
place_edge $test_ports [lreverse [edge_slots 1 [expr {$spine_lo - 1}]]] 0

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place"
    }
}

# ==================================================================
# Taps
# ==================================================================

# Rows beside the bands keep CELL_CLEARANCE from the slices already, so
# the halo that cuts rows beside a slice is set just under it.
tapcell -distance $::env(TAP_DISTANCE) \
    -halo_width_x [expr {$clearance - 0.054}] \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

write_db $::env(STAGE_OUT)
