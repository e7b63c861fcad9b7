# ------------------------------------------------------------------
# global_route.tcl  top global route, repair and antennas
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

set block   [ord::get_db_block]
set reports $::env(REPORTS)

# ==================================================================
# Capacity
# ==================================================================

# M2 carries most pin access in the spine's rows, and M3 the vertical
# pin access beside it, so both give up more of their tracks. The spine buses run on M4 and M6, and the drops to the
# slice pins on M5, where the router may use nearly all. Over the
# slices only the reserved M6 bands and M7 are open, which the slice
# abstract states by itself.
foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

global_route \
    -congestion_iterations 100 \
    -congestion_report_file $reports/top_congestion.rpt \
    -verbose

# ==================================================================
# Repair on routed wires
# ==================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# The scan enable tree is held constant in functional mode, so only
# a repair that takes nets under case analysis mends it. A margin of slew is kept for the routed wires,
# which took 33 of its flop pins 7% over the limit without one. No SLVT
# cell here either (DESIGN_REPAIR_DONT_USE).
set_dont_use $::env(DESIGN_REPAIR_DONT_USE)
repair_design_case_ports -slew_margin $::env(SLEW_MARGIN)
unset_dont_use $::env(DESIGN_REPAIR_DONT_USE)
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold cells as behind the tree. Only the ends under the margin are
# padded: a repair that also kept slack in hand at the others put 5,756
# hold buffers into release 1.0's top when 43 registers lay under the
# margin at FF (record hold-classes-1).
unset_dont_use $::env(HOLD_CELLS)
repair_hold_missed $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)

# The repairs above size the scan enable tree's buffers by slews that
# they read on case-held nets, and left a BUFx2 driving 37 scan inputs,
# which read 357 ps of slew against 320 ps once routed (run top-fp-13).
# A buffer of the tree with more than 12 loads is made at least x4.
set sized 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![string match BUF* $master]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend nets $output
        set loads [expr {[llength [$output getITerms]] - 1}]
        if {$loads > 12 && [regexp {^BUFx[23]_ASAP7_75t_(\w+)$} $master -> vt]} {
            replace_cell [$inst getName] BUFx4f_ASAP7_75t_$vt
            incr sized
        }
    }
}
puts "global_route: $sized scan enable buffers made x4"

# The repairs above may take a port's buffer out (one port in run
# top-margin-2); it goes back in before the cells are legalized.
buffer_bare_ports $::env(PORT_BUFFER) global_route

detailed_placement
global_route -end_incremental -congestion_report_file $reports/top_congestion_repaired.rpt

# ==================================================================
# Antennas
# ==================================================================

# The kit's LEF states no antenna rules, so the check is expected to
# find nothing. It runs all the same so that a rule set that has them
# is repaired here, before detailed routing.
set violations [check_antennas -report_file $reports/top_antenna.txt]
if {$violations > 0} {
    repair_antennas -ratio_margin 20
    check_antennas -report_file $reports/top_antenna_repaired.txt
}

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -global_routing

stage_reports $reports groute

write_db $::env(STAGE_OUT)
