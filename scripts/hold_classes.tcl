# ------------------------------------------------------------------
# hold_classes.tcl  the top's hold buffers by the path they fix
# ------------------------------------------------------------------
# Runs in openroad on the top's routed DEF. HOLD_DEF is the layout,
# HOLD_LEFS the slice abstract, HOLD_LIBS the slice timing view at the
# fast corner, HOLD_SDC the top's constraints, HOLD_LIST the file of
# buffers and HOLD_SUMMARY the table of classes. A buffer that fits no
# class stops the run with exit 1.

set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM

proc halt {text} {
    puts "hold_classes: ERROR $text"
    exit 1
}

foreach name {HOLD_DEF HOLD_LEFS HOLD_LIBS HOLD_SDC} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            halt "$name $file cannot be read"
        }
    }
}

# ==================================================================
# Libraries and layout
# ==================================================================

# fast corner, where hold is closest
foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
}
read_def $::env(HOLD_DEF)

# Placement estimates of the wires and propagated clocks, as the hold
# repair saw them, for the buffers that joined paths of several kinds.
source $platform/setRC.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
estimate_parasitics -placement
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# ==================================================================
# Hold buffers
# ==================================================================

# Hold repair names its buffers hold<N>, whatever their cell. The kit's
# hold cells (HB*) also stand under the names that setup and design
# repair give (rebuffer<N>, max_length<N>). Any other name is no
# stage's, so the run stops.
set repair_names {hold rebuffer max_length}
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set prefix [regsub {\d+$} $name {}]
    if {![string match HB* $master] && $prefix ne "hold"} continue
    if {$prefix eq $name || $prefix ni $repair_names} {
        halt "$name ($master) is a hold cell under a name that no stage gives"
    }
    set cell [get_cells $name]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        halt "$name ($master) is no buffer"
    }
    lappend buffers $cell
}
if {![llength $buffers]} {
    halt "no hold buffers in $::env(HOLD_DEF)"
}

# ==================================================================
# Starts and ends
# ==================================================================

# A path starts at an input port, a slice's output or a top register's
# clock pin, and ends at an output port, a slice's input or a top
# register's data or scan input. The timer counts the slices among the
# registers, by their clocked arcs.
set registers {}
foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] ne "hiz_slice"} {
        dict set registers [get_full_name $cell] 1
    }
}
proc start_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "hiz_slice"} {
        return slice
    }
    if {[dict exists $::registers [get_full_name $cell]] && [get_property $pin lib_pin_name] eq "CLK"} {
        return register
    }
    return ""
}
proc end_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "hiz_slice"} {
        return slice
    }
    if {[dict exists $::registers [get_full_name $cell]]} {
        switch [get_property $pin lib_pin_name] {
            D  { return register }
            SI { return scan }
        }
    }
    return ""
}

# class of each pair of start and end kinds, numbered as in the table
set classes {
    {port register}     {1 "port input to top register"}
    {slice register}    {2 "slice output to top register"}
    {register slice}    {3 "top register to slice input"}
    {register register} {4 "top register to top register, data input"}
    {register scan}     {4 "top register to top register, scan input"}
    {port scan}         {5 "port input to top register, scan input"}
    {slice scan}        {5 "slice output to top register, scan input"}
    {slice slice}       {5 "slice output to slice input"}
    {port slice}        {5 "port input to slice input"}
    {register port}     {5 "top register to output port"}
    {slice port}        {5 "slice output to output port"}
    {port port}         {5 "input port to output port"}
}

# A buffer belongs to the class of its chain's start and end. Where a
# gate ahead of it joins starts of several kinds, as the valid
# registers' reset and hold logic does, its class is that of the worst
# hold path through it at the fast corner, the path that it fixes.
# Every end of a buffer must be of one kind.
set list_file [open $::env(HOLD_LIST) w]
set counts {}
set timed_total 0
foreach cell $buffers {
    set name [get_full_name $cell]
    set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
    set end_kinds {}
    foreach pin $ends {
        set kind [end_kind $pin]
        if {$kind eq ""} {
            halt "$name ends at [get_full_name $pin], which is no path end"
        }
        lappend end_kinds $kind
    }
    set starts {}
    set start_kinds {}
    foreach pin [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {
        set kind [start_kind $pin]
        if {$kind eq ""} {
            halt "$name starts at [get_full_name $pin], which is no path start"
        }
        lappend starts [list $kind $pin]
    }
    foreach start $starts {
        lappend start_kinds [lindex $start 0]
    }
    set start_kinds [lsort -unique $start_kinds]
    set end_kinds   [lsort -unique $end_kinds]
    if {![llength $start_kinds] || ![llength $end_kinds]} {
        halt "$name lies on no path from a start to an end"
    }
    if {[llength $end_kinds] != 1} {
        halt "$name has ends of the kinds {$end_kinds}"
    }
    set start [lindex $starts 0 1]
    set timed 0
    if {[llength $start_kinds] > 1} {
        set worst [find_timing_paths -through [get_pins $name/A] -path_delay min]
        if {[llength $worst] != 1} {
            halt "$name has starts of the kinds {$start_kinds} and no hold path"
        }
        set start [get_property [lindex $worst 0] startpoint]
        set start_kinds [start_kind $start]
        if {$start_kinds eq ""} {
            halt "$name has its worst hold path from [get_full_name $start], which is no path start"
        }
        incr timed
    }
    set pair [list {*}$start_kinds {*}$end_kinds]
    if {![dict exists $classes $pair]} {
        halt "$name runs from a $start_kinds to a $end_kinds, which no class holds"
    }
    set class [dict get $classes $pair]
    set source [expr {[string match hold* $name] ? "hold_repair" : "other_repair"}]
    dict incr counts [list $class $source]
    incr timed_total $timed
    puts $list_file [format "%s %s %d %s %s %s %d %d %d" $name \
        [get_property $cell ref_name] [lindex $class 0] [join $pair -] \
        [get_full_name $start] [get_full_name [lindex $ends 0]] [llength $starts] [llength $ends] $timed]
}
close $list_file

# ==================================================================
# Table
# ==================================================================

set summary [open $::env(HOLD_SUMMARY) w]
proc line {text} {
    puts $::summary $text
    puts $text
}
line [format "%-2s %-46s %11s %12s %7s" "" "Path class" "Hold repair" "Other repair" "Total"]
set totals {0 0}
foreach {pair class} $classes {
    set repair [expr {[dict exists $counts [list $class hold_repair]] ? [dict get $counts [list $class hold_repair]] : 0}]
    set other  [expr {[dict exists $counts [list $class other_repair]] ? [dict get $counts [list $class other_repair]] : 0}]
    line [format "%-2s %-46s %11d %12d %7d" {*}$class $repair $other [expr {$repair + $other}]]
    set totals [list [expr {[lindex $totals 0] + $repair}] [expr {[lindex $totals 1] + $other}]]
}
line [format "%-2s %-46s %11d %12d %7d" "" "All" {*}$totals [expr {[lindex $totals 0] + [lindex $totals 1]}]]
line "hold_classes: [llength $buffers] buffers, every one in a class, $timed_total of them by their worst hold path"
close $summary
