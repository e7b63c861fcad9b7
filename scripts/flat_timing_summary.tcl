# ------------------------------------------------------------------
# flat_timing_summary.tcl  verdict over every flat timing report
# ------------------------------------------------------------------
# Runs in tclsh. FLAT_REPORTS lists one report of flat_timing.tcl for
# each mode and corner, FLAT_REQUIRED the sessions (MODE_CORNER) that
# must be among them, FLAT_SUMMARY names the table to write. A report
# that is missing, unfinished or lacks a figure fails the check, as does
# any negative slack on any path, from and to the ports too, or any
# register, endpoint or net left untimed.

set wanted {
    mode corner clocks slices instances unannotated unclocked unconstrained loops setup_warnings
    setup_all_wns_ps setup_tns_ps setup_failing setup_port_failing setup_wns_ps setup_port_wns_ps
    hold_all_wns_ps hold_tns_ps hold_failing hold_port_failing hold_wns_ps hold_port_wns_ps
    pulse_width_failing period_failing
    setup_crossing_endpoints hold_crossing_endpoints
    setup_top_to_slice_wns_ps setup_slice_to_top_wns_ps setup_slice_to_slice_wns_ps
    hold_top_to_slice_wns_ps hold_slice_to_top_wns_ps hold_slice_to_slice_wns_ps
    setup_top_to_slice_failing setup_slice_to_top_failing setup_slice_to_slice_failing
    hold_top_to_slice_failing hold_slice_to_top_failing hold_slice_to_slice_failing
}

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}

set rows           {}
set reference_rows {}
set balance_rows   {}
set seen           {}
foreach report $::env(FLAT_REPORTS) {
    if {![file readable $report]} {
        fail "$report is missing"
        continue
    }
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp -line {^flat_timing: finished$} $text]} {
        fail "$report did not finish"
        continue
    }
    set figures {}
    foreach {-> name value} [regexp -all -inline -line {^FIGURE (\S+) (\S+)$} $text] {
        dict set figures $name $value
    }
    set missing {}
    foreach name $wanted {
        if {![dict exists $figures $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        fail "$report lacks [join $missing {, }]"
        continue
    }
    set label "[dict get $figures mode] [dict get $figures corner]"

    # a report named MODE_CORNER must hold that mode and corner
    if {[regexp {^([a-z]+)_([A-Z]+)\.rpt$} [file tail $report] -> mode corner] &&
        ($mode ne [dict get $figures mode] || $corner ne [dict get $figures corner])} {
        fail "$report holds $label"
    }

    # numbers where numbers belong
    foreach name [lrange $wanted 3 end] {
        set value [dict get $figures $name]
        if {![regexp {^-?[0-9]+(\.[0-9]+)?$} $value] && !($value eq "none" && [string match *wns_ps $name])} {
            fail "$label: $name reads '$value'"
        }
    }
    foreach name {unannotated unclocked unconstrained loops setup_warnings} {
        if {[dict get $figures $name] > 0} {
            fail "$label: $name [dict get $figures $name]"
        }
    }
    foreach name {setup_all_wns_ps hold_all_wns_ps setup_wns_ps hold_wns_ps} {
        if {[dict get $figures $name] eq "none"} {
            fail "$label: $name has no path"
        } elseif {[dict get $figures $name] < 0} {
            fail "$label: $name [dict get $figures $name]"
        }
    }
    foreach name {setup_port_wns_ps hold_port_wns_ps} {
        if {[dict get $figures $name] ne "none" && [dict get $figures $name] < 0} {
            fail "$label: $name [dict get $figures $name]"
        }
    }
    foreach name {setup_failing hold_failing setup_port_failing hold_port_failing pulse_width_failing period_failing
                  setup_top_to_slice_failing setup_slice_to_top_failing setup_slice_to_slice_failing
                  hold_top_to_slice_failing hold_slice_to_top_failing hold_slice_to_slice_failing} {
        if {[dict get $figures $name] > 0} {
            fail "$label: $name [dict get $figures $name] endpoints"
        }
    }

    # With propagated clocks every port delay counts from a register of
    # the top, one reference a clock of the constraints.
    set references [regexp -all -inline -line {^REFERENCE (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $text]
    if {[dict get $figures clocks] eq "propagated" && [llength $references] == 0} {
        fail "$label: no port reference"
    }
    foreach {-> clock pin registers top_mean time all_mean} $references {
        lappend reference_rows [list $label $clock $pin $registers $top_mean $time $all_mean]
    }

    # each reference with the slices' mean arrival against the top's
    set balances [regexp -all -inline -line {^BALANCE (\S+) (\d+) (-?[0-9.]+) (\d+) (-?[0-9.]+) (-?[0-9.]+)$} $text]
    if {[llength $balances] / 7 != [llength $references] / 7} {
        fail "$label: [expr {[llength $balances] / 7}] balance lines for [expr {[llength $references] / 7}] references"
    }
    foreach {-> clock slice_registers slice_mean registers top_mean balance} $balances {
        lappend balance_rows [list $label $clock $slice_registers $slice_mean $registers $top_mean $balance]
    }
    dict set seen "[dict get $figures mode]_[dict get $figures corner]" 1
    if {[dict get $figures clocks] ne "propagated"} {
        puts "note  $label: clocks ideal, figures are estimates"
    }
    lappend rows $figures
}

if {![info exists ::env(FLAT_REQUIRED)] || [llength $::env(FLAT_REQUIRED)] == 0} {
    fail "FLAT_REQUIRED names no session"
} else {
    foreach session $::env(FLAT_REQUIRED) {
        if {![dict exists $seen $session]} {
            fail "no report of $session"
        }
    }
}

# ==================================================================
# Table
# ==================================================================

set out [open $::env(FLAT_SUMMARY) w]
proc line {text} {
    puts $::out $text
    puts $text
}
set format "%-6s %-3s %-10s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s"
line [format $format Mode Cnr Clocks "S all" "S TNS" "S reg" "S port" "H all" "H TNS" "H reg" "H port" \
          "S top>sl" "S sl>top" "S sl>sl" "H top>sl" "H sl>top" "H sl>sl"]
foreach figures $rows {
    line [format $format [dict get $figures mode] [dict get $figures corner] [dict get $figures clocks] \
              [dict get $figures setup_all_wns_ps] [dict get $figures setup_tns_ps] \
              [dict get $figures setup_wns_ps] [dict get $figures setup_port_wns_ps] \
              [dict get $figures hold_all_wns_ps] [dict get $figures hold_tns_ps] \
              [dict get $figures hold_wns_ps] [dict get $figures hold_port_wns_ps] \
              [dict get $figures setup_top_to_slice_wns_ps] [dict get $figures setup_slice_to_top_wns_ps] \
              [dict get $figures setup_slice_to_slice_wns_ps] [dict get $figures hold_top_to_slice_wns_ps] \
              [dict get $figures hold_slice_to_top_wns_ps] [dict get $figures hold_slice_to_slice_wns_ps]]
}
line "Slack in ps. S all and H all give the worst setup and hold slack of every path, S TNS and H TNS the"
line "negative slack summed over every endpoint, S reg and H reg the worst between registers and S port and"
line "H port the worst from or to a port. The last six columns give the worst slack of paths that cross a"
line "slice edge."
line ""
set format "%-10s %-9s %-36s %9s %9s %9s %9s"
line [format $format Session Clock "Port reference" Registers "Top mean" Reference "All mean"]
foreach row $reference_rows {
    lassign $row label clock pin registers top_mean time all_mean
    line [format $format [string map {" " _} $label] $clock $pin $registers $top_mean $time $all_mean]
}
line "Port delays count from the reference, the top's register nearest the mean clock arrival over the"
line "top's registers (ps, midway between early and late). All mean takes in the slices' registers too."
line ""
set format "%-10s %-9s %9s %11s %9s %11s %9s"
line [format $format Session Clock "Slice regs" "Slice mean" "Top regs" "Top mean" Balance]
foreach row $balance_rows {
    lassign $row label clock slice_registers slice_mean registers top_mean balance
    line [format $format [string map {" " _} $label] $clock $slice_registers $slice_mean $registers $top_mean $balance]
}
line "Balance is the mean clock arrival over the slices' flops less the mean over the top's (ps)."

if {$failures > 0} {
    line "flat_timing: FAIL, $failures findings"
    close $out
    exit 1
}
line "flat_timing: PASS, [llength $rows] modes and corners"
close $out
