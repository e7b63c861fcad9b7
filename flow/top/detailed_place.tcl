# ------------------------------------------------------------------
# detailed_place.tcl  legal placement and its timing at SS
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

detailed_placement
improve_placement
check_placement -verbose

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
set reports $::env(REPORTS)

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/top_place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/top_place_paths.txt

# the spine runs to the far columns, both ways
set slices [get_cells -filter "ref_name == hiz_slice" *]
foreach bus {query update result} {
    set pins {}
    foreach slice $slices {
        lappend pins {*}[get_pins [get_full_name $slice]/${bus}_*]
    }
    report_checks -path_delay max -through $pins -fields {slew cap} -digits 1 > $reports/top_place_$bus.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/top_place_electrical.txt

# The top's own cells, without taps and the slices.
set cells 0
set taps  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        incr cells
    }
}
puts "detailed_place: $cells cells of the top's own, $taps taps"

write_db  $::env(STAGE_OUT)
write_def $::env(PLACED_DEF)
