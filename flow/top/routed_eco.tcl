# ------------------------------------------------------------------
# routed_eco.tcl  top: last setup and hold repair on the routed layout
# ------------------------------------------------------------------
# The repairs before routing work on estimated wires. On the routed
# layout, timed on the extraction that sign-off reads (ROUTED_SPEF,
# read by load.tcl), a few ends may still miss the setup margin at the
# slow corner or hold at the fast one. This stage repairs those ends
# and routes what it changed:
#   - setup repair on the ends under SETUP_MARGIN, then hold cells
#     where an end misses HOLD_MARGIN, with the cells of the earlier
#     repairs; new and resized cells are placed legally, other cells
#     stay where they are,
#   - every net whose pins changed, or that reaches a cell that was
#     resized or moved, loses its wires and is routed again, on guides
#     of an incremental global route, by the detailed router,
#   - the layout is written as a DEF for the next extraction.
# The extraction of the new DEF and the final stage time both again.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

set block   [ord::get_db_block]
set reports $::env(REPORTS)

report_worst_slack -max
report_worst_slack -min
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]

# the pins of every net before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}
set before {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set before [$net getName] [net_pins $net]
}
set cells_before [llength [$block getInsts]]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$setup_before < $::env(SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
unset_dont_use $::env(HOLD_CELLS)
repair_hold_missed $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
buffer_bare_ports $::env(PORT_BUFFER) routed_eco

# Cells that the repairs left as they were stay where they are; only new
# and resized cells are placed.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# nets whose pins changed, or that reach a cell that was resized or
# moved, lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] &&
        [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    dict set touched $name 1
}
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    set same [expr {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]}]
    if {$same} {
        foreach iterm [$net getITerms] {
            if {[dict exists $touched [[$iterm getInst] getName]]} {
                set same 0
                break
            }
        }
    }
    if {$same} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "routed_eco: $added cells added, [dict size $touched] cells new, resized or moved, $changed nets to route again"
global_route -end_incremental -congestion_report_file $reports/top_eco_congestion.rpt

if {$changed > 0} {
    route_until_clean $reports top_eco_route
} else {
    route_check $reports/top_eco_route_drc_check.rpt
}

# the wires of the changed nets are estimated from their routes until
# the next extraction
report_worst_slack -max
report_worst_slack -min
puts [format "routed_eco: worst setup slack %.2f ps and hold slack %.2f ps before the repairs" \
    $setup_before $hold_before]

write_db  $::env(STAGE_OUT)
write_def $::env(ROUTED_DEF)
