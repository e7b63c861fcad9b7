# ------------------------------------------------------------------
# floorplan.tcl  slice outline, rows and tracks from the netlist
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Outline
# ==================================================================

# cell and macro area of the synthesized netlist
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# A core of width over height CORE_ASPECT at CORE_UTILIZATION percent,
# snapped to whole sites and an even number of rows.
set site_x     0.054
set site_y     0.270
set core_area  [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_w     [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
set core_h     [expr {$core_w / $::env(CORE_ASPECT)}]
set sites      [expr {int(ceil($core_w / $site_x))}]
set rows       [expr {2 * int(ceil($core_h / $site_y / 2))}]
set margin     $::env(CORE_MARGIN)

initialize_floorplan {*}[floorplan_rows_sites $rows $sites] -core_space $margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ==================================================================
# M4 tracks under the bank pins
# ==================================================================

# The banks stand on the core's south edge, and the router reaches
# their M4 pins only where these lie on M4 tracks. The kit's M4 grid
# misses them by half a pitch there, so it is laid anew at the same
# pitch with the offset that takes them in. The bank master is the
# macro with the most instances.
set counts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr counts [[$inst getMaster] getName]
    }
}
set bank_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set bank      [[ord::get_db] findMaster $bank_name]
set m4        [[ord::get_db_tech] findLayer M4]
set m4_grid   [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternX 0] x_origin x_count x_step
lassign [$m4_grid getGridPatternY 0] y_origin y_count y_step
set pin_y ""
foreach mterm [$bank getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || $pin_y ne ""} {
        continue
    }
    foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
        if {[$box getTechLayer] eq $m4} {
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            break
        }
    }
}
set y_offset [expr {([[$block getCoreArea] yMin] + $pin_y) % $y_step}]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset [expr {$x_origin / double($dbu)}] -x_pitch [expr {$x_step / double($dbu)}] \
               -y_offset [expr {$y_offset / double($dbu)}] -y_pitch [expr {$y_step / double($dbu)}]
puts [format "floorplan: M4 tracks from %.3f um every %.3f um, under the pins of %s" \
    [expr {$y_offset / double($dbu)}] [expr {$y_step / double($dbu)}] $bank_name]

set core [$block getCoreArea]
set die  [$block getDieArea]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, %d rows" \
    $cell_area $macro_area \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $rows]
puts [format "floorplan: starting utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

write_db $::env(STAGE_OUT)
