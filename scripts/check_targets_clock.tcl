# ------------------------------------------------------------------
# check_targets_clock.tcl  clock insertion delay and skew, one corner
# ------------------------------------------------------------------
# Runs in openroad on one level's DEF with propagated clocks.
# TARGET_LEVEL is slice or top, TARGET_DEF the layout, TARGET_LEFS and
# TARGET_LIBS its macros' LEFs and Liberty at TARGET_CORNER, TARGET_SDC
# the level's constraints, TARGET_SPEF its parasitics (or "estimate"
# for a placement estimate) and TARGET_RESULTS the file of results.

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

set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]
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
    result ${level}_${clock}_insertion_$corner [format "%.1f ps" $mean] "none stated" NO-LIMIT $note
    result ${level}_${clock}_skew_$corner [format "%.1f ps" [expr {$high - $low}]] "none stated" NO-LIMIT \
        "latest less earliest register"
    puts $results [format "MEAN %s_registers_%s %.3f" $clock $corner $mean]

    # At the top, the arrival at each slice's clock pin, to which the
    # slice's own insertion delay adds.
    if {$level eq "top"} {
        set pins {}
        foreach inst [get_cells *] {
            if {[get_property $inst ref_name] eq "hiz_slice"} {
                set time [latency [get_pins -of_objects $inst -filter "name == $clock"]]
                if {$time ne ""} {
                    lappend pins $time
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
    }
}

if {$spef eq "estimate" && 1 in $trees} {
    puts $results "NOTE parasitics estimated from the placement"
}
puts $results "check_targets_clock: finished"
close $results
