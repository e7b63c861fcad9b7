# ------------------------------------------------------------------
# global_route.tcl  global routes, repair on routed wires, antennas
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_reports.tcl
source $::env(LAYOUT_HOOKS)

# ==================================================================
# Capacity
# ==================================================================

# Capacity kept back a layer, for the detailed router: most on M2, where
# every cell pin is reached beside the followpin rails, less on M3, and
# a little above. The reserved M6 bands are routing obstructions that
# the power stage left in the database, so global routing already sees
# no capacity there.
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

set reports $::env(REPORTS)
global_route -congestion_iterations 100 \
             -congestion_report_file $reports/global_route_congestion.rpt \
             -verbose

# ==================================================================
# Repair on routed wires
# ==================================================================

estimate_parasitics -global_routing
report_stage global_route_built

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold_missed $::env(HOLD_MARGIN)

# Paths between registers and SRAMs get a wider hold margin than port
# paths: flat timing at the top reads them 4 to 6 ps worse than the
# slice alone, while the top's own registers and spine wires set the
# hold of the port paths there. The port paths sit out this round only.
set ports_in  [all_inputs]
set ports_out [all_outputs]
set_false_path -hold -from $ports_in
set_false_path -hold -to   $ports_out
repair_hold_missed $::env(REGISTER_HOLD_MARGIN)
unset_path_exceptions -hold -from $ports_in
unset_path_exceptions -hold -to   $ports_out

# Sizing for timing can leave a driver short of a slew limit.
repair_design
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repaired.rpt

# ==================================================================
# Antennas
# ==================================================================

# The kit's LEF states no antenna rules, so the check is expected to
# find nothing. Should it find a violation, metal bridges cure it,
# since the kit has no diode cell.
set antennas [check_antennas -report_file $reports/global_route_antennas.txt]
puts "global_route: $antennas antenna violations"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

estimate_parasitics -global_routing
report_stage global_route

write_db $::env(STAGE_OUT)
