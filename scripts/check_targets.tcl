# ------------------------------------------------------------------
# check_targets.tcl  layout targets that sign-off does not measure
# ------------------------------------------------------------------
# Runs in openroad on one level's DEF. TARGET_LEVEL is slice or top,
# TARGET_DEF the layout, TARGET_LEFS the LEFs of its macros and
# TARGET_RESULTS the file of results. For the slice, TARGET_NETLIST is
# the synthesized netlist and TARGET_ABSTRACT the slice's abstract.
# Each result is one line of tab-separated fields: RESULT, item,
# figure, limit, status and note.

set platform $::env(PLATFORM_DIR)
set level    $::env(TARGET_LEVEL)

if {![file readable $::env(TARGET_DEF)]} {
    puts "check_targets: ERROR TARGET_DEF $::env(TARGET_DEF) cannot be read"
    exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(TARGET_LEFS) {
    read_lef $lef
}
read_def $::env(TARGET_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set results [open $::env(TARGET_RESULTS) w]
proc result {item figure limit status {note ""}} {
    puts $::results [join [list RESULT $item $figure $limit $status $note] \t]
    puts [format "%-10s %-28s %-16s %-14s %s" $status $item $figure $limit $note]
}
proc um {value} {
    expr {$value / double($::dbu)}
}

# Standard cells with a signal pin: taps, fill and decap are left out.
proc logic_cell {master} {
    if {[$master isBlock] || [$master isPad]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# ==================================================================
# SLVT share
# ==================================================================

# The kit names each cell by its threshold: _SL for SLVT, _R for RVT
# and _L for LVT.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[logic_cell $master]} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
if {$cells == 0} {
    result ${level}_slvt_share - "<= 28%" UNMEASURED "no standard cells in the layout"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    result ${level}_slvt_share [format %.1f%% $share] "<= 28%" [expr {$share <= 28.0 ? "PASS" : "FAIL"}] "$slvt of $cells cells"
}
puts $results "COUNT cells $cells"
puts $results "COUNT slvt $slvt"

# ==================================================================
# Slice: utilization and the reserved M6 bands
# ==================================================================

if {$level eq "slice"} {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

    # Starting utilization: the synthesized cells and the macros over
    # the core, against the stated 52% to its last digit.
    set cell_area 0.0
    if {[file readable $::env(TARGET_NETLIST)]} {
        set netlist [open $::env(TARGET_NETLIST)]
        foreach {-> name} [regexp -all -inline -line {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} [read $netlist]] {
            set master [$db findMaster $name]
            if {$master ne "NULL"} {
                set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
        close $netlist
    }
    if {$cell_area == 0.0} {
        result start_utilization - "52%" UNMEASURED "no synthesized netlist in $::env(TARGET_NETLIST)"
    } else {
        set start [expr {100.0 * $cell_area / $core_area}]
        result start_utilization [format %.1f%% $start] "52%" [expr {abs($start - 52.0) < 0.5 ? "PASS" : "FAIL"}] \
            [format "%.0f um2 of %.0f um2" $cell_area $core_area]
    }

    # Utilization of the finished layout: every cell and macro but fill.
    # The specification states no limit for it.
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    result final_utilization [format %.1f%% [expr {100.0 * $area / $core_area}]] "none stated" "NO-LIMIT" \
        "fill excluded"

    # Reserved bands: the M6 routing blockages over the core.
    set m6       [$tech findLayer M6]
    set m6_pitch [$m6 getPitchY]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    set bands [lsort -integer -index 0 $bands]
    set tracks [expr {[$core dy] / $m6_pitch}]
    set held   0
    set tallest 0
    foreach band $bands {
        lassign $band y0 y1
        set held    [expr {$held + ($y1 - $y0) / $m6_pitch}]
        set tallest [expr {max($tallest, $y1 - $y0)}]
    }
    if {[llength $bands] == 0} {
        result m6_band_height - "<= 10 um" FAIL "no M6 blockage in the layout"
        result m6_band_share  - ">= 33.3%" FAIL "no M6 blockage in the layout"
    } else {
        result m6_band_height [format "%.3f um" [um $tallest]] "<= 10 um" \
            [expr {[um $tallest] <= 10.0 ? "PASS" : "FAIL"}] "tallest of [llength $bands] bands"
        set share [expr {100.0 * $held / $tracks}]
        result m6_band_share [format %.1f%% $share] ">= 33.3%" [expr {3 * $held >= $tracks ? "PASS" : "FAIL"}] \
            [format "%.0f of %.0f tracks" $held $tracks]
    }

    # Signal wires on M6 inside a band, from the router's wires. A via
    # that lands on M6 counts too. A patch counts by the point it sits
    # at, which is judged as a point of its wire.
    set routed  0
    set inside  0
    set decoder [odb::dbWireDecoder]
    proc in_band {y0 y1} {
        foreach band $::bands {
            lassign $band b0 b1
            if {$y1 > $b0 && $y0 < $b1} {
                return 1
            }
        }
        return 0
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr routed
        set hits  0
        set layer ""
        set last  {}
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set layer [[$decoder getLayer] getName]
                set last  {}
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [$decoder getPoint]
                set y [lindex $point 1]
                if {$layer eq "M6"} {
                    set half [expr {[$m6 getWidth] / 2}]
                    set from [expr {[llength $last] ? min($y, [lindex $last 1]) : $y}]
                    set to   [expr {[llength $last] ? max($y, [lindex $last 1]) : $y}]
                    incr hits [in_band [expr {$from - $half}] [expr {$to + $half}]]
                }
                set last $point
            } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
                set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {"M6" in $layers && [llength $last]} {
                    set box  [$via getBBox]
                    set y    [lindex $last 1]
                    incr hits [in_band [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]]
                }
                set layer [[$decoder getLayer] getName]
            }
        }
        if {$hits > 0} {
            incr inside
            if {$inside <= 10} {
                puts "check_targets: [$net getName] has M6 wire inside a reserved band"
            }
        }
    }
    if {$routed == 0} {
        result m6_band_signal_wires - "0 nets" UNMEASURED "the layout has no routed signal wire"
    } else {
        result m6_band_signal_wires "$inside nets" "0 nets" [expr {$inside == 0 ? "PASS" : "FAIL"}] \
            "of $routed routed nets"
    }

    # The abstract must leave the bands open on M6: no obstruction or
    # pin shape of M6 may reach into one.
    set abstract $::env(TARGET_ABSTRACT)
    if {![file readable $abstract] || [llength $bands] == 0} {
        result m6_band_abstract - "open" UNMEASURED "no abstract $abstract or no bands"
    } else {
        set file [open $abstract]
        set text [read $file]
        close $file
        set closed 0
        set shapes 0
        set layer  ""
        foreach line [split $text \n] {
            if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                continue
            }
            if {$layer eq "M6" && [regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
                incr shapes
                set low  [expr {round($y0 * $dbu) + [$die yMin]}]
                set high [expr {round($y1 * $dbu) + [$die yMin]}]
                incr closed [in_band $low $high]
            }
            if {[regexp {^\s*(END|PIN|OBS|PORT)\M} $line]} {
                set layer ""
            }
        }
        if {$shapes == 0} {
            result m6_band_abstract - "open" UNMEASURED "the abstract has no M6 shape to compare"
        } else {
            result m6_band_abstract "$closed shapes" "0 shapes" [expr {$closed == 0 ? "PASS" : "FAIL"}] \
                "of $shapes M6 shapes in [file tail $abstract]"
        }
    }
}

# ==================================================================
# Top: channels between neighbouring slices
# ==================================================================

if {$level eq "top"} {
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "hiz_slice"} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    set slices [llength [concat {*}[dict values $rows]]]
    set widths {}
    dict for {y row} $rows {
        set row [lsort -integer -index 0 $row]
        foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
            lappend widths [um [expr {[lindex $east 0] - [lindex $west 1]}]]
        }
    }
    if {$slices != 8 || [llength $widths] != 6} {
        result channel_width - "<= 10 um" UNMEASURED "$slices slices in [dict size $rows] rows, want 8 in 2"
    } else {
        set widest   [tcl::mathfunc::max {*}$widths]
        set narrowest [tcl::mathfunc::min {*}$widths]
        set status [expr {$widest <= 10.0 && $narrowest >= 0.0 ? "PASS" : "FAIL"}]
        result channel_width [format "%.2f um" $widest] "<= 10 um" $status \
            "6 channels, [join [lmap width $widths {format %.2f $width}] { }] um"
    }
}

puts $results "check_targets: finished"
close $results
