# ------------------------------------------------------------------
# flat_timing.tcl  top and slices timed flat, one mode and corner
# ------------------------------------------------------------------
# Runs in sta. Inputs come from the environment: FLAT_TOP_NETLIST,
# FLAT_SLICE_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_SPEF (one file, read
# for every slice instance), FLAT_SDC, FLAT_MODE, FLAT_CORNER, FLAT_CLOCKS
# (propagated or ideal), FLAT_SLICES (instances expected) and
# FLAT_REPORT. The figures go to FLAT_REPORT as FIGURE lines, which
# flat_timing_summary.tcl reads, and the constraints as read and the
# nets joined across the slice edges beside it.
# An input that is missing, unread or unmatched stops the run with exit 1.

sta::suppress_msg 1212

set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set paths    5

proc halt {text} {
    puts "flat_timing: ERROR $text"
    exit 1
}

# Runs a command and stops on any warning or error it prints, since the
# readers only warn about a net, pin or instance that they cannot match.
proc capture {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        halt "$command: $message"
    }
    return $text
}
proc strict {label command} {
    set text [capture $command]
    puts -nonewline $text
    set warnings [regexp -all -line {^(Warning|Error)} $text]
    if {$warnings > 0} {
        halt "$label: $warnings warnings"
    }
}

foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC} {
    if {![file readable $::env($name)]} {
        halt "$name $::env($name) cannot be read"
    }
}

# ==================================================================
# Libraries and netlists
# ==================================================================

foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view only, used at every corner.
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeram7_256x32.lib

# A slice that no netlist defines must not become a black box.
strict "slice netlist" [list read_verilog $::env(FLAT_SLICE_NETLIST)]
strict "top netlist"   [list read_verilog $::env(FLAT_TOP_NETLIST)]
strict "link"          {link_design -no_black_boxes quincy_hiz}

set slices {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "hiz_slice"} {
        lappend slices $inst
    }
}
if {[llength $slices] != $::env(FLAT_SLICES)} {
    halt "found [llength $slices] hiz_slice instances, want $::env(FLAT_SLICES)"
}
# instance name as a literal pattern
proc literal {name} {
    string map {[ \\[ ] \\]} $name
}
foreach inst $slices {
    set leaves [llength [get_cells [literal [get_full_name $inst]]/*]]
    if {![get_property $inst is_hierarchical] || $leaves == 0} {
        halt "[get_full_name $inst] holds no cells"
    }
}
set all_cells [llength [get_cells -hierarchical *]]
puts "flat_timing: [llength $slices] slices linked, $all_cells instances"

# ==================================================================
# Parasitics
# ==================================================================

# Every copy of the slice takes the slice's own extraction, and the top
# its own. Both cut a net that crosses a slice's edge at the slice pin,
# and the timer keeps one network for each net, so the file read last
# would leave such a net with its pin loads alone. Those nets are read
# a third time, last, with both parts joined at the pin. The slices'
# networks are reduced as they are read, which saves about 1.2 GB. The
# top's are not: a network reduced before the constraints set the loads
# on the output ports would leave those loads out.
foreach inst $slices {
    strict "slice SPEF for [get_full_name $inst]" \
        [list read_spef -reduce -path [get_full_name $inst] $::env(FLAT_SLICE_SPEF)]
}
strict "top SPEF" [list read_spef $::env(FLAT_TOP_SPEF)]
set joined_spef [file rootname $::env(FLAT_REPORT)]_edges.spef
if {[catch {exec python3 [file join [file dirname [info script]] flat_spef_join.py] \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $joined_spef \
                {*}[lmap inst $slices {get_full_name $inst}]} message]} {
    halt "joining the nets across the slice edges: $message"
}
puts $message
strict "nets across the slice edges" [list read_spef $joined_spef]

# The report names each driver whose net lacks parasitics, and each
# whose network misses some loads. A driver with no load has no wire to
# extract. Any other entry is a net that no file covers whole.
proc owner {pin} {
    foreach name $::inside {
        if {[string first "$name/" [get_full_name $pin]] == 0} {
            return $name
        }
    }
    return top
}
set inside [lmap inst $slices {get_full_name $inst}]
proc loads {driver} {
    set own [expr {[get_property $driver is_port] ? "" : [get_full_name [get_cells -of_objects $driver]]}]
    set count 0
    foreach pin [get_fanout -from $driver -pin_levels 1 -flat] {
        if {[get_property $pin is_port]} {
            if {$pin ne $driver} {
                incr count
            }
        } elseif {[get_full_name [get_cells -of_objects $pin]] ne $own} {
            incr count
        }
    }
    return $count
}
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_drivers]} {
    halt "parasitic annotation report not understood"
}
set unannotated 0
set section     ""
set driver      ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            halt "annotation report names $name, which is not found"
        }
        # The loads are found over the whole net, through the slice
        # pins, where a net object holds one level of hierarchy alone.
        # Pins of the driver's own cell are reached through the cell.
        if {$section eq "none" && [loads $driver] > 0} {
            incr unannotated
            puts "flat_timing: no parasitics on the net of $name"
        }
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
        set load [get_pins -quiet $name]
        if {$load eq ""} {
            halt "annotation report names $name, which is not found"
        }
        incr unannotated
        puts "flat_timing: the net of [get_full_name $driver] has no parasitics to $name"
    }
}
puts "flat_timing: $unannotated_drivers drivers without parasitics, $partial_drivers partly"
if {$unannotated > 0} {
    halt "$unannotated nets or loads have no parasitics"
}

# ==================================================================
# Constraints
# ==================================================================

# The top's own constraints, which reach into each slice. Their port
# delays count from the register nearest the mean clock arrival, which
# the top's own layout takes over the top's registers alone, the slices
# being blocks there. Flat, the timer would take the slices' registers
# in too, so a copy of the constraints is read in which each reference
# comes from top_reference below instead.
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]

# Rising-edge registers of the clock, of the top alone or of the whole
# design, with the middle of their early and late clock arrival in ps,
# as {pin time}. Clock gates pass the clock on and are no registers of
# the tree.
proc register_arrivals {clock top_only} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {$top_only && [owner $pin] ne "top"} continue
        set gate 0
        foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {$gate} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            halt "[get_full_name $pin] has no clock arrival of [get_name $clock]"
        }
        lappend found $pin [expr {($early + $late) / 2.0}]
    }
    return $found
}
proc mean {arrivals} {
    set sum 0.0
    foreach {pin time} $arrivals {
        set sum [expr {$sum + $time}]
    }
    expr {$sum / ([llength $arrivals] / 2)}
}

# The words -clock CLOCK -reference_pin PIN, for the top's register
# nearest the mean arrival over the top's registers; ties go to the
# first name. Before the tree, -clock CLOCK alone.
set references      {}
set reference_calls 0
proc top_reference {name} {
    set clock [get_clocks $name]
    if {$clock eq ""} {
        halt "top_reference: no clock $name"
    }
    if {!$::clock_tree_built} {
        return [list -clock $name]
    }
    set_propagated_clock [all_clocks]
    set top [register_arrivals $clock 1]
    if {[llength $top] == 0} {
        halt "top_reference: $name reaches no register of the top"
    }
    set top_mean [mean $top]
    set ranked {}
    foreach {pin time} $top {
        lappend ranked [list [expr {abs($time - $top_mean)}] [get_full_name $pin] $pin $time]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin time
    set all [register_arrivals $clock 0]
    set all_mean [mean $all]

    # the slices' flops, their SRAMs left out as in the target check
    set in_slices {}
    foreach {pin arrival} $all {
        set cell [get_cells -of_objects $pin]
        if {[owner $pin] ne "top" && ![get_property $cell is_macro] && ![get_property $cell is_memory]} {
            lappend in_slices $pin $arrival
        }
    }
    if {[llength $in_slices] == 0} {
        halt "top_reference: $name reaches no register of a slice"
    }
    set slice_mean [mean $in_slices]
    incr ::reference_calls
    lappend ::references [list $name $label [expr {[llength $top] / 2}] $top_mean $time $all_mean \
                              [expr {[llength $in_slices] / 2}] $slice_mean]
    puts [format "flat_timing: %s reference %s at %.1f ps, top mean %.1f ps over %d registers, all registers %.1f ps" \
              $name $label $time $top_mean [expr {[llength $top] / 2}] $all_mean]
    puts [format "flat_timing: %s slice registers %.1f ps over %d, %.1f ps from the top's mean" \
              $name $slice_mean [expr {[llength $in_slices] / 2}] [expr {$slice_mean - $top_mean}]]
    return [list -clock $name -reference_pin $pin]
}

set sdc_in [open $::env(FLAT_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set calls [regsub -all {\mat_mean_arrival\M} $sdc_text top_reference sdc_text]
if {$calls == 0} {
    halt "$::env(FLAT_SDC) takes no port reference from at_mean_arrival"
}
set flat_sdc [file rootname $::env(FLAT_REPORT)].sdc
set sdc_out [open $flat_sdc w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
puts "flat_timing: $calls port references taken from the top's registers, in $flat_sdc"

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
strict "top constraints" [list read_sdc $flat_sdc]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    if {$reference_calls != $calls} {
        halt "$calls references in the constraints, $reference_calls taken"
    }
}

# The slice's constraints hold two rules that the top's do not repeat,
# since the top times each slice by its timing view. The SRAMs inside
# the slices have a typical view only and take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Every path between clk and ring_clk inside a slice runs through its
# ring node's handshake and is bounded to one core period with no hold
# check, as in the slice's constraints. The rule is held to the slices'
# registers, so that the top's own paths stay timed as the top's
# constraints time them.
set core_period [get_property [get_clocks clk] period]
foreach {from to} {ring_clk clk clk ring_clk} {
    set ends {}
    foreach pin [all_registers -clock $to -data_pins] {
        if {[owner $pin] ne "top"} {
            lappend ends $pin
        }
    }
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to $ends
    set_false_path -hold -from [get_clocks $from] -to $ends
}

# Every register clocked and every endpoint constrained. An endpoint
# that only a maximum delay bounds, such as a reset synchronizer's first
# stage, counts as constrained.
set setup_text [capture {check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks}]
puts $setup_text
set unclocked     0
set unconstrained 0
set loops         0
set others        0
set kind          ""
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count text]} {
        switch -glob $text {
            *unclocked*     { set kind unclocked;     incr unclocked $count }
            *unconstrained* { set kind unconstrained }
            *loop*          { set kind loop;          incr loops $count }
            default         { set kind other;         incr others $count }
        }
    } elseif {$kind eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
        set bounded [find_timing_paths -to [get_pins $name] -path_delay max]
        if {[llength $bounded] == 0 || [get_property [lindex $bounded 0] slack] eq "INF"} {
            incr unconstrained
        }
    }
}

# ==================================================================
# Slack
# ==================================================================

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

set report [open $::env(FLAT_REPORT) w]
proc figure {name value} {
    puts $::report "FIGURE $name $value"
    puts "FIGURE $name $value"
}
figure mode           $mode
figure corner         $corner
figure clocks         $::env(FLAT_CLOCKS)
figure slices         [llength $slices]
figure instances      $all_cells
figure unannotated    $unannotated
figure unclocked      $unclocked
figure unconstrained  $unconstrained
figure loops          $loops
figure setup_warnings $others

# The port references, each with the number of the top's registers on
# its clock, their mean arrival, the chosen register's arrival and the
# mean over every register, the slices' included. The balance gives the
# mean over the slices' registers alone, and its distance from the mean
# over the top's, both in ps to 0.01 ps.
foreach reference $references {
    lassign $reference name label registers top_mean time all_mean slice_registers slice_mean
    puts $report [format "REFERENCE %s %s %d %.1f %.1f %.1f" $name $label $registers $top_mean $time $all_mean]
    puts $report [format "BALANCE %s %d %.2f %d %.2f %.2f" $name $slice_registers $slice_mean \
                      $registers $top_mean [expr {$slice_mean - $top_mean}]]
}

# Every path is judged, from and to the ports too. Figures are given
# for all paths and, apart, for paths between registers and for paths
# that start or end at a port.
proc at_port {end} {
    expr {[[get_property $end startpoint] is_top_level_port] || [[get_property $end endpoint] is_top_level_port]}
}
set worst_ports {}
foreach {side label} {max setup min hold} {
    set total   0.0
    set failing 0
    set at_ports 0
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
            if {[at_port $end]} {
                incr at_ports
            }
        }
    }
    set internal none
    set port     none
    set worst_port {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {[at_port $end]} {
            if {$port eq "none" || $slack < $port} {
                set port $slack
                set worst_port [list [get_property $end startpoint] [get_property $end endpoint]]
            }
        } elseif {$internal eq "none" || $slack < $internal} {
            set internal $slack
        }
    }
    figure ${label}_all_wns_ps      [ps [sta::worst_slack_cmd $side]]
    figure ${label}_tns_ps          [format %.1f $total]
    figure ${label}_failing         $failing
    figure ${label}_port_failing    $at_ports
    figure ${label}_wns_ps          [expr {$internal eq "none" ? "none" : [format %.1f $internal]}]
    figure ${label}_port_wns_ps     [expr {$port eq "none" ? "none" : [format %.1f $port]}]
    dict set worst_ports $label $worst_port
}

# minimum pulse width and period at every clock pin
foreach {check option} {pulse_width -min_pulse_width period -min_period} {
    set text [capture [list report_check_types $option -violators]]
    figure ${check}_failing [regexp -all -line {\(VIOLATED\)$} $text]
    if {[string trim $text] ne ""} {
        puts $report "CHECKS $check"
        puts $report $text
    }
}

# Paths that cross a slice's edge: top to slice, slice to top and
# slice to slice (the ring). The worst of each kind in figures and in
# full, and the worst few of the whole design in full. The search runs
# through one slice's edge at a time, which keeps the session within
# its memory, and each endpoint keeps its worst path.
set edge_pins [get_pins -of_objects $slices]
set fields {-fields {slew capacitance fanout} -digits 1}
foreach {side label} {max setup min hold} {
    set endpoints {}
    foreach inst $slices {
        set ends [find_timing_paths -through [get_pins -of_objects $inst] -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1]
        # Path ends die with the next search, so each one's pins are kept.
        foreach end $ends {
            set finish [get_property $end endpoint]
            set key    [get_full_name $finish]
            set slack  [get_property $end slack]
            if {![dict exists $endpoints $key] || $slack < [lindex [dict get $endpoints $key] 0]} {
                dict set endpoints $key [list $slack [get_property $end startpoint] $finish]
            }
        }
    }
    set worst   {}
    set failing {}
    dict for {key path} $endpoints {
        lassign $path slack start finish
        set kind  [expr {[owner $start] eq "top" ? "top" : "slice"}]_to_[expr {[owner $finish] eq "top" ? "top" : "slice"}]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack $start $finish]
        }
        if {$slack < 0} {
            dict incr failing $kind
        }
    }
    figure ${label}_crossing_endpoints [dict size $endpoints]
    foreach kind {top_to_slice slice_to_top slice_to_slice} {
        if {[dict exists $worst $kind]} {
            lassign [dict get $worst $kind] slack start finish
            figure ${label}_${kind}_wns_ps [format %.1f $slack]
            figure ${label}_${kind}_failing [expr {[dict exists $failing $kind] ? [dict get $failing $kind] : 0}]
        } else {
            figure ${label}_${kind}_wns_ps none
            figure ${label}_${kind}_failing 0
        }
    }
    foreach kind {top_to_slice slice_to_top slice_to_slice} {
        if {[dict exists $worst $kind]} {
            lassign [dict get $worst $kind] slack start finish
            puts $report "PATHS $label $kind"
            puts $report [capture [list report_checks -from $start -through $edge_pins -to $finish \
                                       -path_delay $side {*}$fields]]
        }
    }
    if {[llength [dict get $worst_ports $label]]} {
        lassign [dict get $worst_ports $label] start finish
        puts $report "PATHS $label port"
        puts $report [capture [list report_checks -from $start -to $finish -path_delay $side {*}$fields]]
    }
    puts $report "PATHS $label worst"
    puts $report [capture [list report_checks -path_delay $side -group_path_count $paths \
                               -endpoint_path_count 1 -sort_by_slack {*}$fields]]
}

puts $report "flat_timing: finished"
close $report
puts "flat_timing: finished $mode $corner"
