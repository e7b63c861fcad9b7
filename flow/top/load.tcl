# ------------------------------------------------------------------
# load.tcl  libraries, design and constraints for a top stage
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM

# slow corner, three thresholds, LVT flops, the slice's own view
if {![info exists ::env(CORNERS)]} {
    foreach vt {LVT RVT SLVT} {
        read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    read_liberty $::env(SLICE_LIB)
}

# From the clock tree on, setup and hold are repaired at the slow and
# the fast corner together, each with the slice view of its corner.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set kit [string toupper $corner]
        foreach vt {LVT RVT SLVT} {
            read_liberty -corner $corner $libdir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
            read_liberty -corner $corner $libdir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
            read_liberty -corner $corner $libdir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
            read_liberty -corner $corner $libdir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_LVT_${kit}_nldm_220123.lib
        read_liberty -corner $corner $::env(SLICE_VIEWS)/hiz_slice_${corner}.lib
    }
}

# design: the netlist at the first stage, the last database after it
if {[info exists ::env(STAGE_NETLIST)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::env(SLICE_LEF)
    read_verilog $::env(STAGE_NETLIST)
    link_design $::env(DESIGN)
} else {
    read_db $::env(STAGE_IN)
}

source $platform/setRC.tcl

# The top's long wires run along the spine on M4 to M7, where global
# placement sets them (global_place.tcl), so estimates take those
# layers rather than the platform's mean of the lower ones.
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_dont_use $::env(DONT_USE_CELLS)

# clock wires on the clock layers
if {[info exists ::env(CLOCK_RC_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
}

# routing layers, once the floorplan has made tracks
if {![info exists ::env(STAGE_NETLIST)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Behind the tree, the port delays count from the register nearest the
# mean clock arrival, which the constraints pick from the wires that
# the timer holds, so those come first: the placement's estimate, or
# on the routed layout its extraction (ROUTED_SPEF, extract.tcl) at
# each corner, as sign-off reads it before the constraints.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {[info exists ::env(ROUTED_SPEF)]} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(ROUTED_SPEF)
        }
    } else {
        estimate_parasitics -placement
    }
}
read_sdc $::env(SDC_FILE)

# timing and electrical reports of a stage, under its name
proc stage_reports {reports name} {
    report_design_area
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_clock_skew
    report_clock_skew -hold
    report_checks -path_delay max -group_path_count 20 -format end > $reports/top_${name}_ends.txt
    report_checks -path_delay min -group_path_count 20 -format end > $reports/top_${name}_hold_ends.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/top_${name}_paths.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/top_${name}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/top_${name}_electrical.txt
}

# Detailed routing until the router's own check finds no violation, at
# most ROUTE_CALLS calls of at most ROUTE_TIME seconds each: a route that
# does not close within its rounds uses the time for new starts, and a
# call that stops with violations left goes on from its wires in the
# next. Returns the violations left. The hooks come before this is
# called (LAYOUT_HOOKS).
proc route_until_clean {reports name} {
    set left -1
    for {set call 1} {$call <= $::env(ROUTE_CALLS)} {incr call} {
        detailed_route \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
            -output_drc           $reports/${name}_drc.rpt \
            {*}[route_time_limit $::env(ROUTE_TIME)] \
            -verbose 1
        route_check $reports/${name}_drc_check.rpt
        set file [open $reports/${name}_drc_check.rpt]
        set left [regexp -all -line {violation type} [read $file]]
        close $file
        puts "route_until_clean: call $call leaves $left violations"
        if {$left == 0} break
    }
    return $left
}

# Every port that switches meets a buffer first. Hold repair puts hold
# cells behind most inputs, but leaves a port without one where its
# path has no hold check, as at the core reset's synchronizer. Repeaters
# of either sense count, and the clock ports drive the tree's root. The
# tree stage inserts them, and the stages whose repairs may take a
# buffer out again run this after the repairs.
proc buffer_bare_ports {cell stage} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in $clock_ports} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {$bare} {
            set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
            insert_buffer -net [$net getName] -buffer_cell $cell \
                -buffer_name port_buffer_$name -net_name port_net_$name
            puts "$stage: buffer at port [$bterm getName]"
        }
    }
}
