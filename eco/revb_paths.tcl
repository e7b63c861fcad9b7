# ------------------------------------------------------------------
# revb_paths.tcl  timing of the paths through the ECO's cells
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

foreach corner {ss ff} {
    read_spef -corner $corner $::env(REVB_SPEF)
}

# The new cells are those that the frozen layout lacks.
set frozen [dict create]
set file [open $::env(REVB_FROZEN_NETLIST)]
foreach {-> name} [regexp -all -inline -line {^\s*\S+\s+\\?(\S+)\s+\(} [read $file]] {
    dict set frozen $name 1
}
close $file

set new {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $frozen $name] && ![[$inst getMaster] isFiller] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        lappend new [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    }
}
if {[llength $new] == 0} {
    error "revb_paths: no new cell found"
}
puts "revb_paths: [llength $new] cells of the second revision, mode $::env(SIGNOFF_MODE)"
set through [get_pins -of_objects $new -filter "direction == output"]

set reports $::env(REPORTS)
set mode    $::env(SIGNOFF_MODE)
foreach {side corner} {max ss min ff min ss} {
    puts "revb_paths: worst $side at $corner through the new cells"
    report_checks -path_delay $side -corner $corner -through $through -group_path_count 1 -format slack_only -digits 1
    report_checks -path_delay $side -corner $corner -through $through -group_path_count 10 -format end -digits 1 \
        > $reports/revb_paths_${mode}_${side}_${corner}.txt
}
report_checks -path_delay max -corner ss -through $through -fields {fanout cap slew} -digits 1 \
    > $reports/revb_paths_${mode}_setup_path.txt
