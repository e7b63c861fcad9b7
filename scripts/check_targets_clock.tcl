# ------------------------------------------------------------------
# check_targets_clock.tcl  clock insertion delay and skew, one corner
# ------------------------------------------------------------------
# Runs in openroad on one level's DEF with propagated clocks.
# TARGET_LEVEL is slice or top, TARGET_DEF the layout, TARGET_LEFS and
# TARGET_LIBS its macros' LEFs and Liberty at TARGET_CORNER, TARGET_SDC
# the level's constraints, TARGET_SPEF its parasitics (or "estimate"
# for a placement estimate) and TARGET_RESULTS the file of results.
# For the slice, TARGET_CLOCK_DRIVE names the top's results at the same
# corner, or is "constraints" for a slice judged alone.
#
# The balance of the top's tree to the slices adds the slice's insertion
# delay, measured here on the slice alone, to the top's arrival at the
# slice clock pin. The slice's constraints put a BUFx4 in front of every
# input, the clock ports included, which lengthens the insertion by
# 12.4 ps at SS and 5.7 ps at FF (record clock-balance-1), while at the
# top the top's own tree drives the pin. The top's session therefore
# writes the mean transition at the eight slice clock pins, and the
# slice's session drops the driving cells and sets that transition on
# its clock ports. The top then loads the pin with the capacitance of
# the slice's timing view, and the slice starts from the edge that the
# top delivers, as in flat timing. The spread of the transition over
# the eight pins is left out, at about 0.2 ps of insertion for each ps
# of transition.
#
# Flat timing gives the balance directly, but takes about 4 GB and a
# quarter of an hour a corner. It stays the independent measure that
# this one is compared with.

set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
set level    $::env(TARGET_LEVEL)
set corner   $::env(TARGET_CORNER)

foreach name {TARGET_DEF TARGET_SDC} {
    if {![file readable $::env($name)]} {
        puts "check_targets_clock: ERROR $name $::env($name) cannot be read"
        exit 1
    }
}
set spef $::env(TARGET_SPEF)
if {$spef ne "estimate" && ![file readable $spef]} {
    puts "check_targets_clock: ERROR TARGET_SPEF $spef cannot be read"
    exit 1
}

foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $::env(TARGET_LIBS) {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(TARGET_LEFS) {
    read_lef $lef
}
read_def $::env(TARGET_DEF)

# A clock has a tree when its port drives buffers, inverters or gates
# only, and no register or macro directly.
proc tree_built {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return 0
    }
    set sinks 0
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            return 0
        }
        incr sinks
    }
    expr {$sinks > 0}
}

# Without any tree there is nothing to time.
set trees [lmap clock {clk ring_clk} {tree_built $clock}]

# ==================================================================
# Clock port drive of the slice
# ==================================================================

# {clock {rise_min ... fall_max}}: transition at the slice clock pins as
# the top's results at this corner give it, in ps. A clock that the top
# gives none for is left out.
proc top_transitions {file corner} {
    if {![file readable $file]} {
        puts "check_targets_clock: ERROR TARGET_CLOCK_DRIVE $file cannot be read"
        exit 1
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^check_targets_clock: finished$} $text]} {
        puts "check_targets_clock: ERROR the top's session in $file did not finish"
        exit 1
    }
    set found {}
    foreach line [split $text \n] {
        if {![string match TRANSITION* $line]} {
            continue
        }
        if {![regexp {^TRANSITION (\S+) (\S+) (rise|fall) (min|max) ([0-9]+\.[0-9]+)$} $line -> clock at edge side value]} {
            puts "check_targets_clock: ERROR line of $file not understood: $line"
            exit 1
        }
        if {$at ne $corner} {
            puts "check_targets_clock: ERROR $file gives the transition at $at, this session times $corner"
            exit 1
        }
        dict set found $clock ${edge}_$side $value
    }
    dict for {clock values} $found {
        if {[dict size $values] != 4} {
            puts "check_targets_clock: ERROR $file gives [dict size $values] of 4 transitions of $clock"
            exit 1
        }
    }
    return $found
}

set drive ""
set sdc   $::env(TARGET_SDC)
if {$level eq "slice"} {
    if {![info exists ::env(TARGET_CLOCK_DRIVE)] || $::env(TARGET_CLOCK_DRIVE) eq ""} {
        puts "check_targets_clock: ERROR TARGET_CLOCK_DRIVE names neither the top's results nor constraints"
        exit 1
    }
    set drive $::env(TARGET_CLOCK_DRIVE)
}
set transitions {}
if {$drive ne "" && $drive ne "constraints"} {
    set transitions [top_transitions $drive $corner]

    # The driving cell line is left out of a copy of the constraints.
    # Only clock arrivals are read here, which no data input's driver
    # changes.
    set sdc_in  [open $::env(TARGET_SDC)]
    set sdc     [file rootname $::env(TARGET_RESULTS)].sdc
    set sdc_out [open $sdc w]
    foreach line [split [read $sdc_in] \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $sdc_out $line
        }
    }
    close $sdc_in
    close $sdc_out
}

set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
dict for {clock values} $transitions {
    foreach edge {rise fall} {
        foreach side {min max} {
            set_input_transition -$edge -$side [dict get $values ${edge}_$side] [get_ports $clock]
        }
    }
}
if {1 in $trees} {
    if {$spef eq "estimate"} {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }

    # arrivals everywhere, before any is read
    sta::worst_slack_cmd max
}

set results [open $::env(TARGET_RESULTS) w]
proc result {item figure limit status {note ""}} {
    puts $::results [join [list RESULT $item $figure $limit $status $note] \t]
    puts [format "%-10s %-28s %-16s %-14s %s" $status $item $figure $limit $note]
}

# Each clock port of the slice must show the top's transition, which a
# driving cell left in the constraints would override.
set edges {rise_min rise_max fall_min fall_max}
foreach clock {clk ring_clk} tree $trees {
    if {$drive eq "constraints"} {
        puts $results "DRIVE $clock constraints"
    } elseif {$drive ne "" && [dict exists $transitions $clock]} {
        if {$tree} {
            foreach edge_side $edges {
                lassign [split $edge_side _] edge side
                set given [dict get $transitions $clock $edge_side]
                set seen  [get_property [get_ports $clock] slew_${side}_$edge]
                if {![string is double -strict $seen] || abs($seen - $given) > 0.01} {
                    puts "check_targets_clock: ERROR port $clock reads a $edge_side transition of $seen ps, not the top's $given ps"
                    exit 1
                }
            }
        }
        puts $results "DRIVE $clock top [join [lmap edge_side $edges {dict get $transitions $clock $edge_side}]]"
    }
}

# Arrival of the rising clock edge at a clock pin, midway between the
# early and the late arrival, in ps. The derates of the constraints
# apply to both.
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            return ""
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# ==================================================================
# Register latencies
# ==================================================================

# Registers are the flops of each clock. Clock gates are left out, and
# macros (the SRAMs, at the top the slices) are listed apart.
foreach clock {clk ring_clk} tree $trees {
    if {!$tree} {
        result ${level}_${clock}_insertion_$corner - "none stated" UNMEASURED "$clock drives its sinks with no tree"
        result ${level}_${clock}_skew_$corner      - "none stated" UNMEASURED "$clock drives its sinks with no tree"
        continue
    }
    if {$drive ne "" && $drive ne "constraints" && ![dict exists $transitions $clock]} {
        result ${level}_${clock}_insertion_$corner - "none stated" UNMEASURED "the top gives no transition at its $clock pins"
        result ${level}_${clock}_skew_$corner      - "none stated" UNMEASURED "the top gives no transition at its $clock pins"
        continue
    }
    set times  {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        set time   [latency $pin]
        if {$time eq "" || [string match ICG* [$master getName]]} {
            continue
        }
        if {[$master isBlock]} {
            if {[get_property $pin lib_pin_name] eq $clock} {
                lappend macros $time
            }
        } else {
            lappend times $time
        }
    }
    if {[llength $times] == 0} {
        result ${level}_${clock}_insertion_$corner - "none stated" UNMEASURED "no register of $clock has an arrival"
        result ${level}_${clock}_skew_$corner      - "none stated" UNMEASURED "no register of $clock has an arrival"
        continue
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set note [format "mean of %d registers, %.1f to %.1f ps" [llength $times] $low $high]
    if {[llength $macros] > 0} {
        append note [format ", %d macro pins %.1f to %.1f ps" [llength $macros] \
                         [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    if {$drive eq "constraints"} {
        append note ", port behind the constraints' driving cell"
    } elseif {$drive ne ""} {
        append note [format ", port at the top's %.1f ps transition" [dict get $transitions $clock rise_max]]
    }
    result ${level}_${clock}_insertion_$corner [format "%.1f ps" $mean] "none stated" NO-LIMIT $note
    result ${level}_${clock}_skew_$corner [format "%.1f ps" [expr {$high - $low}]] "none stated" NO-LIMIT \
        "latest less earliest register"
    puts $results [format "MEAN %s_registers_%s %.3f" $clock $corner $mean]

    # At the top, the arrival at each slice's clock pin, to which the
    # slice's own insertion delay adds, and the transition there, which
    # the slice's session takes for its clock port.
    if {$level eq "top"} {
        set pins   {}
        set slews  {}
        foreach inst [get_cells *] {
            if {[get_property $inst ref_name] eq "hiz_slice"} {
                set pin  [get_pins -of_objects $inst -filter "name == $clock"]
                set time [latency $pin]
                if {$time ne ""} {
                    lappend pins $time
                }
                foreach edge_side $edges {
                    lassign [split $edge_side _] edge side
                    set slew [get_property $pin slew_${side}_$edge]
                    if {[string is double -strict $slew] && $slew > 0} {
                        dict lappend slews $edge_side $slew
                    }
                }
            }
        }
        if {[llength $pins] != 8} {
            result ${level}_${clock}_slice_pins_$corner - "none stated" UNMEASURED "[llength $pins] of 8 slice clock pins have an arrival"
        } else {
            set mean_pin [expr {[tcl::mathop::+ {*}$pins] / 8.0}]
            result ${level}_${clock}_slice_pins_$corner [format "%.1f ps" $mean_pin] "none stated" NO-LIMIT \
                [format "mean arrival at the 8 slice pins, %.1f to %.1f ps" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
            puts $results [format "MEAN %s_slice_pins_%s %.3f" $clock $corner $mean_pin]
        }
        set counts [lmap edge_side $edges {expr {[dict exists $slews $edge_side] ? [llength [dict get $slews $edge_side]] : 0}}]
        if {$counts ne {8 8 8 8}} {
            result ${level}_${clock}_slice_slew_$corner - "none stated" UNMEASURED \
                "transitions at the 8 slice pins found $counts times (rise and fall, early and late)"
        } else {
            foreach edge_side $edges {
                lassign [split $edge_side _] edge side
                puts $results [format "TRANSITION %s %s %s %s %.3f" $clock $corner $edge $side \
                                   [expr {[tcl::mathop::+ {*}[dict get $slews $edge_side]] / 8.0}]]
            }
            set late [dict get $slews rise_max]
            result ${level}_${clock}_slice_slew_$corner [format "%.1f ps" [expr {[tcl::mathop::+ {*}$late] / 8.0}]] \
                "none stated" NO-LIMIT [format "mean late rise at the 8 slice pins, %.1f to %.1f ps" \
                                            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
        }
    }
}

if {$spef eq "estimate" && 1 in $trees} {
    puts $results "NOTE parasitics estimated from the placement"
}
puts $results "check_targets_clock: finished"
close $results
