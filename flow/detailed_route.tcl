# ------------------------------------------------------------------
# detailed_route.tcl  detailed routes, filler cells and supply pins
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
source $::env(LAYOUT_HOOKS)

set reports $::env(REPORTS)
detailed_route -output_drc $reports/detailed_route_drc.rpt \
               -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
               -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
               -verbose 1

# Fill goes in after routing: the cells have no pins, so no wire is
# moved, and the rows are left without gaps for the well and implant
# layers.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The router's own check, afresh on the filled layout.
route_check $reports/detailed_route_check.rpt

write_db $::env(STAGE_OUT)
