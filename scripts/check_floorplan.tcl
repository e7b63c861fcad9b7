# ------------------------------------------------------------------
# check_floorplan.tcl  placed slice against floorplan and scan targets
# ------------------------------------------------------------------
# Every finding is printed, and any finding fails the run.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}
proc pass {text} {
    puts "ok    $text"
}
proc um {value} {
    expr {$value / double($::dbu)}
}
proc overlaps {a b} {
    expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}
}

# ==================================================================
# Outline and utilization
# ==================================================================

# starting utilization: the synthesized cells and the macros
set cell_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
foreach {-> name} [regexp -all -inline -line {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} [read $netlist]] {
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start     [expr {100.0 * $cell_area / $core_area}]
set target    $::env(CORE_UTILIZATION)
if {abs($start - $target) > 1.0} {
    fail [format "starting utilization %.1f%%, target %s%%" $start $target]
} else {
    pass [format "starting utilization %.1f%% (target %s%%)" $start $target]
}

# placed utilization: every placed cell and macro over the core
set placed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER}} {
        set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set placed [expr {100.0 * $placed / $core_area}]
if {$placed > $::env(CHECK_MAX_UTILIZATION)} {
    fail [format "placed utilization %.1f%%, limit %s%%" $placed $::env(CHECK_MAX_UTILIZATION)]
} else {
    pass [format "placed utilization %.1f%%" $placed]
}

set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.05} {
    fail [format "core aspect %.3f, target %s" $aspect $::env(CORE_ASPECT)]
} else {
    pass [format "core %.2f x %.2f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
}

# ==================================================================
# Macros
# ==================================================================

set banks {}
set residency {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend banks $inst }
        fakeram7_256x32 { lappend residency $inst }
    }
}
if {[llength $banks] != 8 || [llength $residency] != 1} {
    fail "found [llength $banks] banks and [llength $residency] residency RAMs, want 8 and 1"
}

# placed, inside the core, on no other macro
set macros [concat $banks $residency]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [$other getBBox]]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Banks in one row on the south edge, in west-to-east order, each pair
# mirrored west (MY) and plain east (R0) so that the pins face one
# channel, whose width stays near the planned 16 um.
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set channels {}
foreach {west east} $banks {
    if {[[$west getBBox] yMin] != [$core yMin] || [[$east getBBox] yMin] != [$core yMin]} {
        fail "[$west getName] and [$east getName] are not on the south edge of the core"
    }
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        fail "pair [$west getName] [$west getOrient], [$east getName] [$east getOrient]: want MY then R0"
    }
    lappend channels [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
}
foreach channel $channels {
    if {$channel < $::env(CHECK_CHANNEL_MIN) || $channel > $::env(CHECK_CHANNEL_MAX)} {
        fail [format "bank channel %.2f um, outside %s to %s um" $channel $::env(CHECK_CHANNEL_MIN) $::env(CHECK_CHANNEL_MAX)]
    }
}
pass "banks: [llength $banks] in one row, channels [lmap channel $channels {format %.2f $channel}] um"

# residency RAM at the west end of the logic band, pins facing east
foreach inst $residency {
    set box [$inst getBBox]
    set bank_top [[[lindex $banks 0] getBBox] yMax]
    if {[$box yMin] < $bank_top || [um [expr {[$box xMin] - [$core xMin]}]] > 5.0 || [$inst getOrient] ne "MY"} {
        fail "[$inst getName] is not at the west end of the logic band, facing east"
    } else {
        pass "residency RAM at the west end of the logic band, MY"
    }
}

# ==================================================================
# Keep-outs
# ==================================================================

# No standard cell inside a macro's halo; no row under a macro.
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
            [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            incr intruders
        }
    }
}
if {$intruders > 0} {
    fail "$intruders cells inside a macro halo of $::env(MACRO_HALO) um"
} else {
    pass "no cell inside the macro halos of $::env(MACRO_HALO) um"
}

# Reserved M6 bands: routing blockages of at most 10 um, evenly spaced,
# a third of the M6 tracks, free of the slice's own M6 wires.
set m6       [$tech findLayer M6]
set m6_pitch [$m6 getPitchY]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}
set bands  [lsort -integer -index 0 $bands]
set tracks [expr {[$core dy] / $m6_pitch}]
set held   0
foreach band $bands {
    lassign $band y0 y1 x0 x1
    set held [expr {$held + ($y1 - $y0) / $m6_pitch}]
    if {[um [expr {$y1 - $y0}]] > 10.0} {
        fail [format "M6 band at %.2f um is %.2f um high" [um $y0] [um [expr {$y1 - $y0}]]]
    }
    if {$x0 > [$core xMin] || $x1 < [$core xMax]} {
        fail [format "M6 band at %.2f um does not span the core" [um $y0]]
    }
}
set steps {}
foreach a [lrange $bands 0 end-1] b [lrange $bands 1 end] {
    lappend steps [expr {[lindex $b 0] - [lindex $a 0]}]
}
if {[llength $steps] > 0 && [tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps] > $m6_pitch} {
    fail "M6 bands are not evenly spaced"
}
if {[llength $bands] == 0 || $held < $tracks / 3.0} {
    fail [format "M6 bands hold %.0f of %.0f tracks, want a third" $held $tracks]
} else {
    pass [format "%d M6 bands hold %.0f of %.0f tracks (%.1f%%)" [llength $bands] $held $tracks [expr {100.0 * $held / $tracks}]]
}

# No supply strap of the slice on M6 inside a band; the blockages above
# keep the router's wires out.
set crossing 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "M6"} {
                continue
            }
            foreach band $bands {
                lassign $band y0 y1
                if {[$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
                    incr crossing
                }
            }
        }
    }
}
if {$crossing > 0} {
    fail "$crossing slice straps on M6 inside the reserved bands"
} else {
    pass "reserved M6 bands free of slice straps"
}

# ==================================================================
# Pins
# ==================================================================

# Every signal pin on the north edge on the pin layer: ring pins at the
# west end, queries and results in the west half, updates in the east
# half, and clk at the middle.
set die_w [um [$die dx]]
set ring_chain $::env(SCAN_RING_CHAIN)
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 / $die_w}]
    if {[$box yMax] != [$die yMax] || $layer ne $::env(PIN_LAYER)} {
        fail [format "%s on %s at (%.2f, %.2f), not on the north edge on %s" $name $layer [um [$box xMin]] [um [$box yMin]] $::env(PIN_LAYER)]
        continue
    }
    if {[string match ring_* $name] || $name in [list "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"]} {
        set side [expr {$x < 0.15}]
        set want "the west end"
    } elseif {[string match query_* $name] || [string match result_* $name]} {
        set side [expr {$x < 0.5}]
        set want "the west half"
    } elseif {[string match update_* $name]} {
        set side [expr {$x > 0.5}]
        set want "the east half"
    } elseif {$name eq "clk"} {
        set side [expr {abs($x - 0.5) < 0.02}]
        set want "the middle"
    } else {
        set side 1
    }
    if {!$side} {
        fail [format "%s at %.1f%% of the north edge, not in %s" $name [expr {100 * $x}] $want]
    }
}
pass "pins checked: [llength [$block getBTerms]] ports"

# ==================================================================
# Scan chains
# ==================================================================

set params [open $::env(PARAMS_FILE)]
regexp {localparam\s+SCAN_CHAINS\s*=\s*(\d+)} [read $params] -> chains
close $params

# The instance pins that a net reaches, through buffers and inverters.
# A scan hop between distant flops can hold a repeater chain of seven
# or more, so the search goes as deep as the clock search below.
proc reached {net} {
    set found {}
    set nets  [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend further [$out getNet]
                        }
                    }
                } else {
                    lappend found $iterm
                }
            }
            foreach bterm [$net getBTerms] {
                lappend found $bterm
            }
        }
        set nets $further
    }
    return $found
}

# The clock port that drives a clock pin, through gates and buffers.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set inst [$driver getInst]
                set name [[$inst getMaster] getName]
                if {[string match ICG* $name]} {
                    set next [$inst findITerm CLK]
                } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
                    set next [$inst findITerm A]
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

set stitched 0
set longest  0
for {set c 0} {$c < $chains} {incr c} {
    set in [$block findBTerm "scan_in\[$c\]"]
    if {$in eq "NULL" || [$in getNet] eq "NULL"} {
        fail "scan_in\[$c\] is missing or unconnected"
        continue
    }
    set net    [$in getNet]
    set length 0
    set clocks {}
    set last   ""
    set ended  0
    while {$length <= 100000} {
        set next [reached $net]
        set si   {}
        foreach item $next {
            if {[string match *dbBTerm* $item]} {
                if {[$item getName] eq "scan_out\[$c\]"} {
                    set ended 1
                }
            } elseif {[[$item getMTerm] getName] eq "SI"} {
                lappend si $item
            }
        }
        if {$ended || [llength $si] != 1} {
            break
        }
        set flop [[lindex $si 0] getInst]
        lappend clocks [clock_port [$flop findITerm CLK]]
        set last $flop
        set net  [[$flop findITerm QN] getNet]
        incr length
    }
    set clocks [lsort -unique $clocks]
    set want   [expr {$c == $ring_chain ? "ring_clk" : "clk"}]
    if {!$ended} {
        fail "chain $c breaks after $length flops"
    } elseif {$clocks ne [list $want]} {
        fail "chain $c runs on [join $clocks {, }], want $want alone"
    } elseif {[string match $::env(SCAN_SYNC_FIRST) [$last getName]]} {
        fail "chain $c ends on the synchronizer first stage [$last getName]"
    } elseif {$length > $::env(CHECK_CHAIN_MAX)} {
        fail "chain $c holds $length flops, more than $::env(CHECK_CHAIN_MAX)"
    } else {
        pass "chain $c: $length flops on $want"
    }
    incr stitched $length
    set longest [expr {max($longest, $length)}]
}

set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
        incr scan_flops
    } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        fail "[$inst getName] is a flop without scan ([$master getName])"
    }
}
if {$stitched != $scan_flops} {
    fail "chains hold $stitched flops of $scan_flops"
} else {
    pass "all $scan_flops scan flops in $chains chains, longest $longest"
}

# ==================================================================
# Routing layers
# ==================================================================

if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
    fail "routing reaches $::env(MAX_ROUTING_LAYER), the slice routes on M1 to M6"
} else {
    pass "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
if {$high > 0} {
    fail "$high supply shapes above $::env(MAX_ROUTING_LAYER)"
}

# ==================================================================
# Verdict
# ==================================================================

if {$failures > 0} {
    puts "check_floorplan: FAIL, $failures findings"
    exit 1
}
puts "check_floorplan: PASS"
