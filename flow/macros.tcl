# ------------------------------------------------------------------
# macros.tcl  bank row along the south edge, residency RAM above
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]
set site_x  0.054
set site_y  0.270

# The router reaches a macro's M4 pins only where they lie on M4
# tracks, which the floorplan laid under the bank pins. This is how far
# a macro at y (um) must rise for its first M4 signal pin to lie on one.
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step
proc track_lift {master y} {
    global dbu m4 m4_origin m4_step
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m4} {
                    set centre [expr {round($y * $dbu) + ([$box yMin] + [$box yMax]) / 2}]
                    set lift   [expr {($m4_origin - $centre) % $m4_step}]
                    return [expr {$lift / double($dbu)}]
                }
            }
        }
    }
    return 0.0
}

# bank and residency instances, found by their masters
set banks {}
set residency {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend banks $inst }
        fakeram7_256x32 { lappend residency $inst }
    }
}
if {[llength $banks] != 8 || [llength $residency] != 1} {
    error "macros: expected 8 banks and 1 residency RAM, found [llength $banks] and [llength $residency]"
}

# Banks in the order of their index, the first number in the name.
proc bank_index {inst} {
    regexp {(\d+)} [$inst getName] -> index
    return $index
}
set banks [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $banks]

# ==================================================================
# Bank row
# ==================================================================

# Four facing pairs fill the core width. In each pair the west bank is
# mirrored (MY), so the M4 pins of both banks open into one channel
# between them. The pairs stand back to back, and the channels take
# all the width that the banks leave.
set master    [[lindex $banks 0] getMaster]
set bank_w    [expr {[$master getWidth] / double($dbu)}]
set bank_h    [expr {[$master getHeight] / double($dbu)}]
set channel   [expr {floor(($core_w - 8 * $bank_w) / 4 / $site_x) * $site_x}]
set pair_w    [expr {2 * $bank_w + $channel}]

if {[track_lift $master $core_y0] != 0.0} {
    error "macros: the bank pins miss the M4 tracks at the south edge"
}
foreach inst $banks {
    set index [bank_index $inst]
    set pair  [expr {$index / 2}]
    set x     [expr {$core_x0 + $pair * $pair_w}]
    if {$index % 2 == 0} {
        set orient MY
    } else {
        set x      [expr {$x + $bank_w + $channel}]
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    puts [format "macros: bank %d %s at (%.3f, %.3f) %s" $index [$inst getName] $x $core_y0 $orient]
}
puts [format "macros: bank channels %.2f um wide" $channel]

# ==================================================================
# Residency RAM
# ==================================================================

# At the west end of the logic band, just above bank 0, mirrored so its
# pins face east toward the tag unit.
set inst   [lindex $residency 0]
set gap    [expr {ceil(2 * $::env(MACRO_HALO) / $site_y) * $site_y}]
set y      [expr {$core_y0 + $bank_h + $gap}]
set y      [expr {$y + [track_lift [$inst getMaster] $y]}]
place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY -exact
$inst setPlacementStatus LOCKED
puts [format "macros: residency %s at (%.3f, %.3f) MY" [$inst getName] $core_x0 $y]

write_db $::env(STAGE_OUT)
