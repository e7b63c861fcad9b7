# ------------------------------------------------------------------
# hold_eco.tcl  top: hold repair on the routed layout
# ------------------------------------------------------------------
# The repairs before routing pad hold on estimated wires. On the routed
# layout, timed on the extraction that sign-off reads (ROUTED_SPEF,
# read by load.tcl), some ends may still miss hold at the fast corner.
# This stage pads those ends, with the hold cells and margin of the
# earlier repairs, and routes what it changed:
#   - hold cells are inserted where an end misses the margin, and
#     placed legally beside their loads; other cells stay where they
#     are,
#   - every net whose pins changed loses its wires and is routed again,
#     on guides of an incremental global route, by the detailed router,
#   - the layout is written as a DEF for the next extraction.
# Setup is timed again after the repair and reported; the extraction of
# the new DEF and the final stage judge both again.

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

# unchanged cells stay; only the new hold cells are placed
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
unset_dont_use $::env(HOLD_CELLS)
repair_hold_missed $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# nets whose pins changed lose their wires
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold_eco: $added hold cells, $changed nets to route again"
global_route -end_incremental -congestion_report_file $reports/top_eco_congestion.rpt

if {$changed > 0} {
    detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
        -output_drc           $reports/top_eco_route_drc.rpt \
        -verbose 1
}
route_check $reports/top_eco_route_drc_check.rpt

# the wires of the changed nets are estimated from their routes until
# the next extraction
report_worst_slack -max
report_worst_slack -min
puts [format "hold_eco: worst hold slack %.2f ps before the repair" $hold_before]

write_db  $::env(STAGE_OUT)
write_def $::env(ROUTED_DEF)
