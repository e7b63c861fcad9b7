# ------------------------------------------------------------------
# check_targets_summary.tcl  table and verdict of the target checks
# ------------------------------------------------------------------
# Runs in tclsh. TARGET_SLICE and TARGET_TOP name the results of
# check_targets.tcl, TARGET_CLOCKS those of check_targets_clock.tcl
# (both levels, every corner), TARGET_CORNERS the corners and
# TARGET_SUMMARY the table to write. Any FAIL, any figure that could not
# be measured, any missing or unfinished file and any line not
# understood fail the check. A target that the specification gives no
# figure for is listed as NO-LIMIT and judged by nobody.

set failures 0
set items    {}
set counts   {}
set means    {}
set drives   {}
set slews    {}
set notes    {}

# Reads one results file, checks its end marker and the items it must
# hold, and keeps its lines.
proc take {file marker wanted} {
    if {![file readable $file]} {
        lappend ::items [list $file - - FAIL "results missing"]
        return
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^$marker: finished\$" $text]} {
        lappend ::items [list $file - - FAIL "run did not finish"]
        return
    }
    set key   [file rootname [file tail $file]]
    set found {}
    set number {-?[0-9]+(?:\.[0-9]+)?}
    foreach line [split $text \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "RESULT" && [llength $fields] == 6} {
            lassign $fields -> item figure limit status note
            if {$status ni {PASS FAIL UNMEASURED NO-LIMIT}} {
                set note   "status '$status' not understood"
                set status FAIL
            }
            lappend ::items [list $item $figure $limit $status $note]
            lappend found $item
        } elseif {[regexp {^COUNT (\S+) (\d+)$} $line -> name value]} {
            dict set ::counts $key $name $value
        } elseif {[regexp "^MEAN (\\S+) ($number)\$" $line -> name value]} {
            dict set ::means $key $name $value
        } elseif {[regexp "^DRIVE (\\S+) constraints\$" $line -> clock]} {
            dict set ::drives $key $clock constraints
        } elseif {[regexp "^DRIVE (\\S+) top ($number) ($number) ($number) ($number)\$" $line -> clock a b c d]} {
            dict set ::drives $key $clock [list top $a $b $c $d]
        } elseif {[regexp "^TRANSITION (\\S+) (\\S+) (rise|fall) (min|max) ($number)\$" $line -> clock at edge side value]} {
            dict set ::slews $key $clock ${edge}_$side $value
        } elseif {[regexp {^NOTE (.*)$} $line -> note]} {
            lappend ::notes "[file tail $file]: $note"
        } elseif {[string trim $line] ne "" && $line ne "$marker: finished"} {
            lappend ::items [list [file tail $file] - - FAIL "line not understood: $line"]
        }
    }
    foreach item $wanted {
        if {$item ni $found} {
            lappend ::items [list $item - - FAIL "not reported in [file tail $file]"]
        }
    }
}

take $::env(TARGET_SLICE) check_targets {
    slice_slvt_share start_utilization final_utilization m6_band_height m6_band_share
    m6_band_signal_wires m6_band_abstract
}
# Without the top's results (TARGET_TOP empty) the slice is judged
# alone, and the figures across both levels are left to a run that has
# the top.
set with_top [expr {$::env(TARGET_TOP) ne ""}]
if {$with_top} {
    take $::env(TARGET_TOP) check_targets {top_slvt_share channel_width}
} else {
    lappend notes "slice alone: top_slvt_share, channel_width, unit_slvt_share and clk_balance are judged with the top"
}
foreach file $::env(TARGET_CLOCKS) {
    lassign [lrange [split [file rootname [file tail $file]] _] end-1 end] level corner
    set wanted {}
    foreach clock {clk ring_clk} {
        lappend wanted ${level}_${clock}_insertion_$corner ${level}_${clock}_skew_$corner
    }
    take $file check_targets_clock $wanted
}

# ==================================================================
# Figures across both levels
# ==================================================================

# SLVT share of the whole unit: eight slices and the top's own cells.
if {[dict exists $counts slice cells] && [dict exists $counts top cells]} {
    set cells [expr {8 * [dict get $counts slice cells] + [dict get $counts top cells]}]
    set slvt  [expr {8 * [dict get $counts slice slvt] + [dict get $counts top slvt]}]
    set share [expr {100.0 * $slvt / $cells}]
    lappend items [list unit_slvt_share [format %.1f%% $share] "<= 28%" \
                       [expr {$share <= 28.0 ? "PASS" : "FAIL"}] "$slvt of $cells cells, eight slices and the top"]
} elseif {$with_top} {
    lappend items [list unit_slvt_share - "<= 28%" UNMEASURED "a level's cell count is missing"]
}

# The top's tree is balanced to the slices' insertion delay: the mean
# arrival at the slices' registers, the slice pin plus the slice's own
# insertion, against the mean at the top's registers. The specification
# gives no figure for the difference. The slice's insertion counts only
# when its clock port was timed at the transition that the top's
# results at the same corner give.
foreach corner [expr {$with_top ? $::env(TARGET_CORNERS) : {}}] {
    set slice_file clock_slice_$corner
    set top_file   clock_top_$corner
    set item       clk_balance_$corner
    if {![dict exists $means $slice_file clk_registers_$corner] ||
        ![dict exists $means $top_file clk_slice_pins_$corner] ||
        ![dict exists $means $top_file clk_registers_$corner]} {
        lappend items [list $item - "none stated" UNMEASURED "a level's clock latency is missing"]
        continue
    }
    if {![dict exists $slews $top_file clk] || [dict size [dict get $slews $top_file clk]] != 4} {
        lappend items [list $item - "none stated" UNMEASURED "the top gives no transition at the slice clock pins"]
        continue
    }
    set given [lmap edge_side {rise_min rise_max fall_min fall_max} {dict get $slews $top_file clk $edge_side}]
    if {![dict exists $drives $slice_file clk] || [lindex [dict get $drives $slice_file clk] 0] ne "top"} {
        lappend items [list $item - "none stated" FAIL "the slice's insertion was not timed at the top's transition"]
        continue
    }
    set used    [lrange [dict get $drives $slice_file clk] 1 end]
    set differs 0
    foreach a $given b $used {
        if {abs($a - $b) > 0.0005} {
            set differs 1
        }
    }
    if {$differs} {
        lappend items [list $item - "none stated" FAIL "the slice was timed at $used ps, the top gives $given ps"]
        continue
    }
    set pins   [dict get $means $top_file clk_slice_pins_$corner]
    set slice  [dict get $means $slice_file clk_registers_$corner]
    set top    [dict get $means $top_file clk_registers_$corner]
    set inside [expr {$pins + $slice}]
    lappend items [list $item [format "%.1f ps" [expr {$inside - $top}]] "none stated" NO-LIMIT \
                       [format "slice registers %.1f ps (pins %.1f, slice %.1f at the top's %.1f ps transition), top registers %.1f ps" \
                            $inside $pins $slice [lindex $used 1] $top]]
}

# ==================================================================
# Table
# ==================================================================

set out [open $::env(TARGET_SUMMARY) w]
proc line {text} {
    puts $::out $text
    puts $text
}
set format "%-28s %-16s %-14s %-10s %s"
line [format $format Item Figure Limit Status Note]
set open 0
foreach item $items {
    lassign $item name figure limit status note
    line [format $format $name $figure $limit $status $note]
    if {$status in {FAIL UNMEASURED}} {
        incr failures
    }
    if {$status eq "NO-LIMIT"} {
        incr open
    }
}
foreach note $notes {
    line "note: $note"
}
if {$failures > 0} {
    line "check_targets: FAIL, $failures items failed or could not be measured, $open without a stated limit"
    close $out
    exit 1
}
line "check_targets: PASS, $open items without a stated limit"
close $out
