# ------------------------------------------------------------------
# power.tcl  top power grid over the spine and the slices
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Spine and top straps
# ==================================================================

# The M7 straps are the top's supply pins, which the chip's M8 straps
# feed where they cross. In the spine, M5 and M6 straps bring them down
# to the cell rails. The slices' reserved M6 bands get no straps of the
# top's.
#
# Each net's straps repeat every 5.4 um on M5 and M7 and every 10.8 um
# on M6. At twice these pitches the static drop read 3.75% on VDD at the
# west port registers, whose rails fed M5 straps 10.8 um apart, and
# 2.56% at the slices, whose whole current enters their M6 pins, above
# the top's 2.25% share. M5 and M7 carry few signals in the spine, and
# the denser M6 straps take about 1% of its M6 tracks.
#
# The M6 straps stand in the spine alone. Over a slice a strap would
# lie on the slice's own M6 supply pins, and the vias of both grids to
# M7 would then stand closer than the cut spacing allows.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rows_lo [expr {1 << 30}]
set rows_hi 0
foreach row [$block getRows] {
    # the spine's rows; those beside the bands are the band plan's
    if {[string match *_side* [$row getName]]} continue
    set rows_lo [expr {min($rows_lo, [[$row getBBox] yMin])}]
    set rows_hi [expr {max($rows_hi, [[$row getBBox] yMax])}]
}
set core_lo  [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set rows_lo  [expr {double($rows_lo) / $dbu}]
set rows_hi  [expr {double($rows_hi) / $dbu}]
set m6_pitch 10.8
set m6_first [expr {5.4 + ceil(($rows_lo - $core_lo - 5.4) / $m6_pitch) * $m6_pitch}]
set m6_count [expr {int(floor(($rows_hi - $core_lo - $m6_first) / $m6_pitch)) + 1}]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch $m6_pitch -offset $m6_first -number_of_straps $m6_count
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4  -offset 2.7 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via rule puts the M6 to M7 cuts closer than the deck's
# spacing, so the cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# ==================================================================
# Slices
# ==================================================================

# Each slice's supply pins are its M6 straps, outside the bands that it
# keeps free for the top. The top's M7 straps land on them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hiz_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# ==================================================================
# Bridges beside the bands
# ==================================================================

# The rows beside the bands, in the west margin and the channels, take
# their supplies from M5 straps of the grid above, which run through
# them to the spine. Between the bands, where neither the slices nor
# the band wires use M6 there, a short M6 bridge of each net joins those
# M5 straps to the M7 straps over the same stretch, so the cells there
# draw their current from the M7 straps nearby and not along 130 um of
# M5. A bridge stays within the stretch, clear of the slices.
set tech [ord::get_db_tech]
# a via of the grid between two layers whose M6 shape is as high as a
# bridge, so that bridge and via make one rectangle on M6 (the layer
# takes rectangles only); the slices' M6 pins take taller ones
proc strap_via {net bottom top height} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} continue
            if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} continue
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getName] eq "M6" && [$shape getDY] == $height} {
                    return $via
                }
            }
        }
    }
    error "no $bottom to $top via of net $net in the grid with an M6 shape $height high"
}
proc straps {net layer x0 x1} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box getDY] > [$box getDX]} {
                lappend found $box
            }
        }
    }
    return $found
}

# stretches beside the bands: x ranges of their rows, and y ranges of
# the gaps between the bands' rows in each stretch
set stretches {}
foreach row [$block getRows] {
    if {![string match *_side* [$row getName]]} continue
    set box [$row getBBox]
    dict lappend stretches [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set bridge_w [expr {round(0.288 * $dbu)}]
set bridges 0
set vias    0
foreach net {VDD VSS} {
    set via56 [strap_via $net M5 M6 $bridge_w]
    set via67 [strap_via $net M6 M7 $bridge_w]
    set swire [lindex [[$block findNet $net] getSWires] 0]
    dict for {span spans} $stretches {
        lassign $span x0 x1
        set m5 [straps $net M5 $x0 $x1]
        set m7 [straps $net M7 [expr {$x0 - $dbu}] [expr {$x1 + $dbu}]]
        if {[llength $m5] == 0 || [llength $m7] == 0} {
            error [format "no %s strap on M5 or M7 beside the rows at x %.3f to %.3f um" $net \
                [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
        }
        # gaps between groups of rows, and the one up to the spine
        set spans [lsort -integer -index 0 $spans]
        set gaps {}
        set last [lindex $spans 0 1]
        foreach yspan [lrange $spans 1 end] {
            lassign $yspan y0 y1
            if {$y0 - $last > 2 * $dbu} {
                lappend gaps [list $last $y0]
            }
            set last [expr {max($last, $y1)}]
        }
        # and beyond the outermost bands, so that each band's rows have a
        # bridge on both sides
        set core [$block getCoreArea]
        if {[lindex $spans 0 0] - [$core yMin] > 2 * $dbu} {
            lappend gaps [list [$core yMin] [lindex $spans 0 0]]
        }
        if {[$core yMax] - $last > 2 * $dbu} {
            lappend gaps [list $last [$core yMax]]
        }
        foreach gap $gaps {
            lassign $gap g0 g1
            # not across the spine, whose M6 carries the buses
            if {$g0 < $rows_hi * $dbu && $g1 > $rows_lo * $dbu} continue
            # VDD a third of the way up the gap, VSS two thirds
            set y [expr {$g0 + ($net eq "VDD" ? 1 : 2) * ($g1 - $g0) / 3}]
            set y [expr {$y - $y % 10}]
            set xs {}
            foreach box [concat $m5 $m7] {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            set bx0 [expr {min($x0, [tcl::mathfunc::min {*}$xs] - $bridge_w)}]
            set bx1 [expr {max($x1, [tcl::mathfunc::max {*}$xs] + $bridge_w)}]
            odb::dbSBox_create $swire [$tech findLayer M6] $bx0 [expr {$y - $bridge_w / 2}] \
                $bx1 [expr {$y + $bridge_w / 2}] STRIPE
            incr bridges
            foreach box $m5 {
                odb::dbSBox_create $swire $via56 [expr {([$box xMin] + [$box xMax]) / 2}] $y STRIPE
                incr vias
            }
            foreach box $m7 {
                odb::dbSBox_create $swire $via67 [expr {([$box xMin] + [$box xMax]) / 2}] $y STRIPE
                incr vias
            }
        }
    }
}
puts "power: $bridges M6 bridges with $vias vias beside the bands"

write_db $::env(STAGE_OUT)
