# ------------------------------------------------------------------
# detailed_place.tcl  legal placement, timing and the placed DEF
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

detailed_placement
improve_placement
check_placement

# every supply pin is on its net
global_connect
set open 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open > 0} {
    error "detailed_place: $open supply pins left unconnected"
}

# placed timing at the slow corner, on estimated wires
set reports $::env(REPORTS)
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $reports/placed_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

write_db  $::env(STAGE_OUT)
write_def $::env(PLACED_DEF)
