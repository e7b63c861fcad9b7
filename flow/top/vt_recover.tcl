# ------------------------------------------------------------------
# vt_recover.tcl  top: SLVT cells back to LVT on the routed layout
# ------------------------------------------------------------------
# A trim after routing. Design repair builds the spine's buffer trees
# from LVT and RVT cells alone, and setup repair takes SLVT only on the
# paths that miss (global_place.tcl, cts.tcl, global_route.tcl). Some
# of those cells keep more slack on the routed layout than the margin
# asks; this stage gives it back one cell at a time.
#
# The timing is that of sign-off: the routed DEF is extracted as
# sign-off extracts it (extract.tcl) and load.tcl reads that SPEF at
# both corners (record rc-correlation-1). Filler and supplies come
# later and leave the wires as they are.
#
# Every SLVT cell is a candidate, the one with the most setup slack at
# its output first. It takes the LVT cell of the same function and
# size, which has the same footprint and pins, so placement and routing
# stay as they are. The swap stands only if, timed again at once,
#   - the worst setup slack through the cell's output is still at least
#     the margin, and
#   - the worst setup slack at the driver of each of its input nets is
#     at least the margin, or no lower than before the swap where it
#     was under the margin already. That covers the paths that share
#     only the cell's input net, whose driver sees the LVT cell's input
#     capacitance.
# otherwise the cell goes back. At the end the design's worst setup
# slack at the slow corner must be at least the lower of the margin
# and the worst slack before the stage; the stage fails if not.

proc driver_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend pins [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc slack_of {pin} {
    set slack [get_property $pin slack_max]
    # an unconstrained pin reads as a very large slack
    if {$slack eq "" || $slack eq "INF"} {
        return 1e30
    }
    return $slack
}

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
        lappend cells [list [slack_of $pin] [$inst getName] $name [$lvt getName] $pin]
    }
    set kept    0
    set drivers 0
    foreach cell [lsort -real -decreasing -index 0 $cells] {
        lassign $cell slack inst slvt lvt pin
        if {$slack < $margin} break
        set before {}
        foreach driver [driver_pins [$block findInst $inst]] {
            lappend before $driver [slack_of $driver]
        }
        replace_cell $inst $lvt
        set undo [expr {[slack_of $pin] < $margin}]
        if {!$undo} {
            foreach {driver was} $before {
                if {[slack_of $driver] < min($margin, $was)} {
                    set undo 1
                    incr drivers
                    break
                }
            }
        }
        if {$undo} {
            replace_cell $inst $slvt
        } else {
            incr kept
        }
    }
    puts [format "recover_vt: %d SLVT cells, %d made LVT, %d left for their slack (margin %.1f ps), %d of them for a driver's slack" \
              [llength $cells] $kept [expr {[llength $cells] - $kept}] $margin $drivers]
    return $kept
}

# ==================================================================
# Stage
# ==================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

set reports $::env(REPORTS)

# the routed layout before the trim, on sign-off's extraction; slack
# in ps at the slow corner
stage_reports $reports route
set worst_before [expr {[sta::worst_slack_cmd max] * 1e12}]

recover_vt $::env(VT_MARGIN)

report_worst_slack -max
report_worst_slack -min
stage_reports $reports vt_recover

set worst_after [expr {[sta::worst_slack_cmd max] * 1e12}]
set floor [expr {min($::env(VT_MARGIN), $worst_before)}]
puts [format "vt_recover: worst setup slack %.2f ps before, %.2f ps after, floor %.2f ps" \
          $worst_before $worst_after $floor]
if {$worst_after < $floor - 0.005} {
    puts "vt_recover: ERROR the worst setup slack fell under the floor"
    exit 1
}

write_db $::env(STAGE_OUT)
