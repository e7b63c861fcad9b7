# ------------------------------------------------------------------
# groute_reads.tcl  top global route: cuts, band use, congestion map
# ------------------------------------------------------------------
# Reads the route guides of the top's global-route database (STAGE_IN)
# and writes READS_OUT.txt and READS_OUT.ppm (the map, which make turns
# into a PNG).

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

proc um {value} {
    expr {double($value) / $::dbu}
}

# ==================================================================
# Regions
# ==================================================================

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
    }
}
if {[llength $slices] != 8} {
    error "groute_reads: expected 8 slices, found [llength $slices]"
}

set spine_lo 1e9
set spine_hi 0
foreach row [$block getRows] {
    # the spine's rows; those beside the bands stand in a channel
    if {[string match *_side* [$row getName]]} continue
    set spine_lo [expr {min($spine_lo, [um [[$row getBBox] yMin]])}]
    set spine_hi [expr {max($spine_hi, [um [[$row getBBox] yMax]])}]
}

# band openings of the abstract, in slice coordinates
set master  [[lindex $slices 0] getMaster]
set slice_h [um [$master getHeight]]
set closed {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend closed [list [um [$box yMin]] [um [$box yMax]]]
    }
}
set openings {}
set low 0.0
foreach box [lsort -real -index 0 $closed] {
    lassign $box box_lo box_hi
    if {$box_lo > $low} {
        lappend openings [list $low $box_lo]
    }
    set low [expr {max($low, $box_hi)}]
}
if {$low < $slice_h} {
    lappend openings [list $low $slice_h]
}
if {[llength $openings] == 0} {
    error "groute_reads: the slice abstract has no M6 band"
}

# bands in die coordinates: x0 x1 y0 y1 row
set m6       [$tech findLayer M6]
set m6_pitch [um [$m6 getPitch]]
set bands {}
set band_tracks 0
foreach inst $slices {
    set box   [$inst getBBox]
    set north [expr {[$inst getOrient] eq "MX"}]
    foreach opening $openings {
        lassign $opening lo hi
        if {$north} {
            set y0 [expr {[um [$box yMax]] - $hi}]
            set y1 [expr {[um [$box yMax]] - $lo}]
        } else {
            set y0 [expr {[um [$box yMin]] + $lo}]
            set y1 [expr {[um [$box yMin]] + $hi}]
        }
        lappend bands [list [um [$box xMin]] [um [$box xMax]] $y0 $y1 [expr {$north ? "north" : "south"}]]
    }
}
set tracks_per_band [expr {int(floor(([lindex $openings 0 1] - [lindex $openings 0 0]) / $m6_pitch))}]

proc band_of {x y} {
    foreach band $::bands {
        lassign $band x0 x1 y0 y1 row
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $row
        }
    }
    return ""
}

proc slice_at {x y} {
    foreach inst $::slices {
        set box [$inst getBBox]
        if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
            return 1
        }
    }
    return 0
}

# ==================================================================
# Guides
# ==================================================================

# cuts: the west end, the middle of the west port registers' approach,
# and the middle of each channel between columns
set cuts {2.0 60.0}
set xs [lsort -real [lmap inst $slices {um [[$inst getBBox] xMin]}]]
set xs [lsort -unique -real $xs]
foreach x [lrange $xs 1 end] {
    lappend cuts [expr {$x - 2.5}]
}

# map bins: one gcell high, four wide
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "groute_reads: the database holds no global route"
}
set grid_y [$grid getGridY]
set bin_y [um [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]]
set bin_x [expr {4 * $bin_y}]
set columns [expr {int(ceil($die_w / $bin_x))}]
set lines   [expr {int(ceil($die_h / $bin_y))}]

set horizontal {M2 M4 M6}
array set length {}
array set cut_nets {}
array set demand {}
set guides 0
foreach net [$block getNets] {
    set name [$net getName]
    foreach guide [$net getGuides] {
        incr guides
        set layer [[$guide getLayer] getName]
        set box   [$guide getBox]
        set x0 [um [$box xMin]]
        set x1 [um [$box xMax]]
        set y0 [um [$box yMin]]
        set y1 [um [$box yMax]]
        set xc [expr {($x0 + $x1) / 2}]
        set yc [expr {($y0 + $y1) / 2}]
        if {$layer in $horizontal} {
            set run [expr {$x1 - $x0}]
            set area [band_of $xc $yc]
            if {$area eq ""} {
                set area [expr {$yc >= $spine_lo && $yc <= $spine_hi ? "spine" : "other"}]
            }
            set key $layer,$area
            set length($key) [expr {[info exists length($key)] ? $length($key) + $run : $run}]
            if {$layer ne "M2"} {
                foreach cut $cuts {
                    if {$x0 <= $cut && $x1 > $cut} {
                        set cut_nets($cut,$area,$name) 1
                    }
                }
                set line [expr {min($lines - 1, int($yc / $bin_y))}]
                for {set column [expr {int($x0 / $bin_x)}]} {$column <= min($columns - 1, int($x1 / $bin_x))} {incr column} {
                    set from [expr {max($x0, $column * $bin_x)}]
                    set to   [expr {min($x1, ($column + 1) * $bin_x)}]
                    if {$to > $from} {
                        set cell $column,$line
                        set demand($cell) [expr {[info exists demand($cell)] ? $demand($cell) + ($to - $from) : $to - $from}]
                    }
                }
            }
        } else {
            set run [expr {$y1 - $y0}]
            set area [expr {[slice_at $xc $yc] ? "slices" : "elsewhere"}]
            set key $layer,$area
            set length($key) [expr {[info exists length($key)] ? $length($key) + $run : $run}]
        }
    }
}
if {$guides == 0} {
    error "groute_reads: the database holds no route guides"
}

# ==================================================================
# Report
# ==================================================================

set out [open $::env(READS_OUT).txt w]
puts $out [format "die %.3f x %.3f um, spine %.3f to %.3f um (%.3f um), %d guides" \
    $die_w $die_h $spine_lo $spine_hi [expr {$spine_hi - $spine_lo}] $guides]

# band use: wire length on M6 in the bands against their track length
foreach row {north south} {
    set capacity 0.0
    foreach band $bands {
        lassign $band x0 x1 y0 y1 band_row
        if {$band_row eq $row} {
            set capacity [expr {$capacity + ($x1 - $x0) * $tracks_per_band}]
        }
    }
    set used [expr {[info exists length(M6,$row)] ? $length(M6,$row) : 0.0}]
    puts $out [format "bands %-5s: %9.0f um of M6 wire on %9.0f um of track, %5.1f%%" \
        $row $used $capacity [expr {100.0 * $used / $capacity}]]
}
foreach key [lsort [array names length]] {
    puts $out [format "wire %-14s %10.0f um" $key $length($key)]
}

# nets across each cut, by area
foreach cut $cuts {
    set counts {}
    foreach area {spine north south other} {
        dict set counts $area [llength [array names cut_nets $cut,$area,*]]
    }
    puts $out [format "cut x %7.1f um: spine %5d  north bands %5d  south bands %5d  other %4d" \
        $cut [dict get $counts spine] [dict get $counts north] [dict get $counts south] [dict get $counts other]]
}
close $out

# ==================================================================
# Map
# ==================================================================

# Horizontal wires per um of height on M4 and M6 in each bin, against
# the tracks that the area offers: M4 and M6 in the spine, M6 in a
# band, none elsewhere. Blue is empty, green half full, red full, and
# white marks wire where no track was counted.
set m4_per_um [expr {1.0 / [um [[$tech findLayer M4] getPitch]]}]
set m6_per_um [expr {1.0 / $m6_pitch}]
set ppm [open $::env(READS_OUT).ppm w]
puts $ppm "P3\n$columns $lines\n255"
for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
    set yc [expr {($line + 0.5) * $bin_y}]
    set pixels {}
    for {set column 0} {$column < $columns} {incr column} {
        set xc [expr {($column + 0.5) * $bin_x}]
        if {[band_of $xc $yc] ne ""} {
            set capacity $m6_per_um
        } elseif {$yc >= $spine_lo && $yc <= $spine_hi} {
            set capacity [expr {$m4_per_um + $m6_per_um}]
        } else {
            set capacity 0.0
        }
        set wires [expr {[info exists demand($column,$line)] ? $demand($column,$line) / $bin_x / $bin_y : 0.0}]
        if {$capacity == 0.0} {
            lappend pixels [expr {$wires > 0 ? "255 255 255" : [slice_at $xc $yc] ? "40 40 40" : "0 0 0"}]
            continue
        }
        set share [expr {min(1.0, $wires / $capacity)}]
        if {$share < 0.5} {
            set red 0
            set green [expr {int(510 * $share)}]
            set blue [expr {int(255 * (1 - 2 * $share))}]
        } else {
            set red [expr {int(510 * ($share - 0.5))}]
            set green [expr {int(255 * (2 - 2 * $share))}]
            set blue 0
        }
        lappend pixels "$red $green $blue"
    }
    puts $ppm [join $pixels " "]
}
close $ppm
puts "groute_reads: wrote $::env(READS_OUT).txt and $::env(READS_OUT).ppm"
