# ------------------------------------------------------------------
# detailed_route.tcl  top detailed route on the global guides
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

set reports $::env(REPORTS)

detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $reports/top_route_drc.rpt \
    -verbose 1

# ==================================================================
# Reports
# ==================================================================

# The router's own count. Timing waits for the extraction of the routed
# DEF (extract.tcl), which the next stage reads.
route_check $reports/top_route_drc_check.rpt

write_db  $::env(STAGE_OUT)
write_def $::env(ROUTED_DEF)
