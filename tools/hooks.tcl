# ------------------------------------------------------------------
# hooks.tcl  the layout tool's own commands and options
# ------------------------------------------------------------------
# The layout scripts under flow/ keep to OpenROAD's commands. Where a
# stage uses a command or an option that only laypnr has, it calls one
# of these procedures instead, so that the tool's own words stand here
# alone. Each procedure runs exactly the command that the stage ran
# before it was moved here.

# Hold repair that keeps nothing in hand at endpoints that already meet
# the margin (laypnr's -hold_missed_only). Further options of
# repair_timing follow the margin.
proc repair_hold_missed {margin args} {
    repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}

# The skew bound of laypnr's tree builder, as options to add to
# clock_tree_synthesis.
proc tree_skew_bound {skew} {
    return [list -max_skew $skew]
}

# The seed of laypnr's global placement, as options to add to
# global_placement.
proc placement_seed {seed} {
    return [list -random_seed $seed]
}

# A core given in rows and sites, as options to add to
# initialize_floorplan.
proc floorplan_rows_sites {rows sites} {
    return [list -rows $rows -sites $sites]
}

# The router's design rule check alone, on the routed layout.
proc route_check {report} {
    detailed_route -check_only -output_drc $report
}

# Extraction for timing with the kit's rules.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Design repair that also repairs nets under case analysis, such as the
# scan enable's tree in functional mode.
proc repair_design_case_ports {args} {
    repair_design -case_ports {*}$args
}

# Routing layers kept for the given nets.
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# The price of area against period in the repairs.
proc price_area_per_period {percent} {
    set_opt_config -area_per_period $percent
}

# The wall time after which the detailed router stops, as options to add
# to detailed_route (laypnr's -droute_time_limit); a route that does not
# close uses the time for new starts while they gain.
proc route_time_limit {seconds} {
    return [list -droute_time_limit $seconds]
}
