# ------------------------------------------------------------------
# detailed_route.tcl  top detailed route on the global guides
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

set reports $::env(REPORTS)

# Calls of the router until its own check is clean (load.tcl): on
# release 1.1's floorplan one call left 7,422 violations in the middle
# of the spine with the repairs of run top-margin-3, where a further call
# goes on from its wires.
set left [route_until_clean $reports top_route]
if {$left > 0} {
    puts "detailed_route: $left violations left after $::env(ROUTE_CALLS) calls"
}

# Timing waits for the extraction of the routed DEF (extract.tcl),
# which the next stage reads.
write_db  $::env(STAGE_OUT)
write_def $::env(ROUTED_DEF)
