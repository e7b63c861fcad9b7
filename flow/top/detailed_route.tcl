# ------------------------------------------------------------------
# detailed_route.tcl  top detailed route on the global guides
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(REPORTS)

detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $reports/top_route_drc.rpt \
    -verbose 1

# ==================================================================
# Reports
# ==================================================================

# The router's own count, then timing on the extracted wires.
detailed_route -check_only -output_drc $reports/top_route_drc_check.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 20 -format end > $reports/top_route_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/top_route_hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/top_route_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/top_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/top_route_electrical.txt

write_db $::env(STAGE_OUT)
