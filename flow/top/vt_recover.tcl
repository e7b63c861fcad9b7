# ------------------------------------------------------------------
# vt_recover.tcl  top: SLVT cells back to LVT on the routed layout
# ------------------------------------------------------------------
# Setup repair reaches for SLVT whenever a path misses, and on the top's
# bus repeaters it kept far more slack than the margin asks: on the
# layout of run top-fp-16 setup read +43.6 ps after the repair at
# global route and +43.2 ps on the routed, extracted layout, and 38.0%
# of the top's cells were SLVT against at most 28%. This stage gives
# that slack back one cell at a time, on the routed layout's extracted
# wires, since the global route's estimate reads paths up to 55 ps
# apart from the routed ones once the router has moved nets around
# its congestion (a trial at global route with a margin of 15 ps ended
# the stage at -39.7 ps).
#
# Every SLVT cell is a candidate, the one with the most setup slack at
# its output first. It takes the LVT cell of the same function and
# size, which has the same footprint and pins, so placement and routing
# stay as they are. The swap stands only if the worst setup slack
# through the cell, timed again at once, is still at least the margin;
# otherwise the cell goes back. Each swap times every path through its
# cell. It does not time the paths that share only the cell's input net:
# the LVT cell's input capacitance differs a little, which changes the
# driver's delay to its other loads. The worst slack of the whole design
# is reported after the swaps, and is not enforced here. The margin is
# judged on this flow's extraction, which reads long bus paths faster
# than sign-off's does: on the layout of run ms-2 it kept 35 ps in this
# stage and sign-off read +4.5 ps.

proc recover_vt {margin} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set cells  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$inst isBlock] || ![string match *_SL $name]} continue
        # fillers and taps have no output and carry no timing
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} continue
        set lvt [$db findMaster [regsub {_SL$} $name _L]]
        if {$lvt eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        lappend cells [list $slack [$inst getName] $name [$lvt getName] $pin]
    }
    set kept   0
    foreach cell [lsort -real -decreasing -index 0 $cells] {
        lassign $cell slack inst slvt lvt pin
        if {$slack < $margin} break
        replace_cell $inst $lvt
        if {[get_property $pin slack_max] < $margin} {
            replace_cell $inst $slvt
        } else {
            incr kept
        }
    }
    puts [format "recover_vt: %d SLVT cells, %d made LVT, %d left for their slack (margin %.1f ps)" \
              [llength $cells] $kept [expr {[llength $cells] - $kept}] $margin]
    return $kept
}

# ==================================================================
# Stage
# ==================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

set reports $::env(REPORTS)
extract_for_timing $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# the margin is in ps, at the slow corner on extracted wires
recover_vt $::env(VT_MARGIN)

report_worst_slack -max
report_worst_slack -min
stage_reports $reports vt_recover

write_db $::env(STAGE_OUT)
