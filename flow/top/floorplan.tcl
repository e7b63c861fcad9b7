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

# Query and result buses enter from the west edge, update buses from the
# east edge. A cut across the spine between columns j-1 and j crosses
# the west buses of columns j and up and the east buses of the columns
# below j; the spine carries the largest such cut on its horizontal
# layers.
set west_bits [lrepeat 4 0]
set east_bits [lrepeat 4 0]
dict for {index inst} $slices {
    set col [column $index]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {[string match query_* $name] || [string match result_* $name]} {
            lset west_bits $col [expr {[lindex $west_bits $col] + 1}]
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
puts [format "slice abstract: %d M6 bands, %d tracks a slice" [llength $bands] $band_tracks]

# The buses take BUS_SHARE of the M4 and M6 tracks in the spine. The
# rest is left for the wiring of the spine's own registers, the supply
# straps on M6 and the vias of the drops to the slice pins on M5. Over
# each slice row the bands carry BAND_SHARE of their tracks, and the
# rest is left for the vias of the M7 drops and the router's detours
# around them.
set bus_share  $::env(BUS_SHARE)
set band_share $::env(BAND_SHARE)
set row_h      0.27
set m4_pitch   [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
set tracks_per_um [expr {1.0 / $m4_pitch + 1.0 / $m6_pitch}]
set band_wires [expr {int(floor(2 * $band_tracks * $band_share))}]
set spine_rows [expr {int(ceil(($worst_cut - $band_wires) / ($tracks_per_um * $bus_share) / $row_h))}]
set spine_h    [expr {$spine_rows * $row_h}]
puts [format "spine: %d wires, %d in the bands, %.2f tracks/um, %.0f%% share -> %.2f um (%d rows)" \
    $worst_cut $band_wires $tracks_per_um [expr {100 * $bus_share}] $spine_h $spine_rows]

# ==================================================================
# Outline
# ==================================================================

# The west margin carries the ring and scan wires from the corners down
# to the spine on M3 and M5. Nothing of the top runs between neighbouring
# slices, so the channels are kept to 5 um, within the 10 um limit.
set channel   5.0
set margin_w  8.1
set margin_e  5.4
set margin_ns 2.7
set site_w    0.054

set die_w [expr {$margin_w + 4 * $slice_w + 3 * $channel + $margin_e}]
set die_w [expr {ceil($die_w / $site_w) * $site_w}]
set die_h [expr {2 * $margin_ns + 2 * $slice_h + $spine_h}]
set die_h [expr {ceil($die_h / $row_h) * $row_h}]
set spine_lo [expr {$margin_ns + $slice_h}]
set spine_hi [expr {$spine_lo + $spine_h}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_w $margin_ns [expr {$die_w - $margin_e}] [expr {$die_h - $margin_ns}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, spine %.3f to %.3f um" $die_w $die_h $spine_lo $spine_hi]

# ==================================================================
# Slice rows
# ==================================================================

# Both rows turn their pin edge to the spine: the south row as drawn,
# the north row mirrored about its x axis.
dict for {index inst} $slices {
    set x [expr {$margin_w + [column $index] * ($slice_w + $channel)}]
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

# The top's own cells stand in the spine only, one row clear of the
# slice edges so that the slice pins keep their access.
set row_lo [expr {$spine_lo + $row_h}]
set row_hi [expr {$spine_hi - $row_h}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($row_lo * $dbu) || [$box yMax] > round($row_hi * $dbu)} {
        odb::dbRow_destroy $row
    }
}

# Placement blockages over both slice rows, channels and margins
# included, keep the placer and the repairs from putting cells where
# no row is.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
create_blockage -region [list $core_x0 $core_y0 $core_x1 $row_lo]
create_blockage -region [list $core_x0 $row_hi $core_x1 $core_y1]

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
proc place_spine_edge {master patterns from_west x middle low high} {
    set names  [ports_matching $patterns]
    set widths {}
    foreach name $names {
        regexp {^([^\[]+)} $name -> bus
        dict incr widths $bus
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
place_spine_edge $master {query_* result_*} 1 0      $spine_middle \
    [expr {$spine_lo + $test_keep}] [expr {$spine_hi - $ring_keep}]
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

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

write_db $::env(STAGE_OUT)
