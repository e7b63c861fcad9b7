# ------------------------------------------------------------------
# floorplan.tcl  slice outline, rows and tracks from the netlist
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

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

initialize_floorplan -rows $rows -sites $sites -core_space $margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set die  [$block getDieArea]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, %d rows" \
    $cell_area $macro_area \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $rows]
puts [format "floorplan: starting utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

write_db $::env(STAGE_OUT)
