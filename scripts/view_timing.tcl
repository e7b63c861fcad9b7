# ------------------------------------------------------------------
# view_timing.tcl  one level timed on one SPEF, one corner a session
# ------------------------------------------------------------------
# Runs in sta. Times one level's routed netlist in mode func with
# propagated clocks on the SPEF named, so that extractions of the same
# layout can be set side by side in the same timer. Writes the worst
# setup and hold slack and the worst paths of each to VIEW_REPORT, and
# removes an old report first, so that a session that stops leaves
# nothing behind.
#
# PLATFORM_DIR  the kit's platform folder
# VIEW_CORNER   SS, TT or FF
# VIEW_NETLIST  the level's routed netlist
# VIEW_TOP      its top module
# VIEW_LIBS     Liberty of its blocks at that corner (SRAMs, slice)
# VIEW_SDC      its constraints
# VIEW_SPEF     the SPEF to time on
# VIEW_PATHS    how many paths of each check to list
# VIEW_REPORT   the report to write
# VIEW_SLACKS   the file of every endpoint's worst setup and hold slack,
#               one "setup|hold ENDPOINT PS" line each

set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
set corner   $::env(VIEW_CORNER)
set report   $::env(VIEW_REPORT)
set slacks   $::env(VIEW_SLACKS)
file delete -force $report $slacks

if {$corner ni {SS TT FF}} {
    puts "view_timing: ERROR VIEW_CORNER $corner is not SS, TT or FF"
    exit 1
}
foreach input [list $::env(VIEW_NETLIST) $::env(VIEW_SDC) $::env(VIEW_SPEF) {*}$::env(VIEW_LIBS)] {
    if {![file readable $input]} {
        puts "view_timing: ERROR $input cannot be read"
        exit 1
    }
}

foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The count of drivers that the SPEF leaves without parasitics goes into
# the report, so that two SPEFs that cover different nets show it; the
# timer would estimate such a net. A report that cannot be read stops
# the session.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found\s+(\d+)\s+unannotated} $annotation -> missing]} {
    puts "view_timing: ERROR the annotation report was not understood:\n$annotation"
    exit 1
}

set out [open $report w]
puts $out "view_timing: corner $corner"
puts $out "view_timing: spef $::env(VIEW_SPEF)"
puts $out [format "view_timing: nets without parasitics %d" $missing]
foreach check {max min} name {setup hold} {
    set paths [find_timing_paths -path_delay $check -group_path_count $::env(VIEW_PATHS) -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "view_timing: ERROR no $name path"
        close $out
        set slacks   $::env(VIEW_SLACKS)
file delete -force $report $slacks
        exit 1
    }
    puts $out [format "view_timing: worst %s %.2f ps" $name [expr {[[lindex $paths 0] slack] * 1e12}]]
    foreach path $paths {
        puts $out [format "  %s %8.2f  %s -> %s" $name [expr {[$path slack] * 1e12}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $out

# every endpoint's worst path, for the comparison of two extractions
set out [open $slacks.tmp w]
foreach check {max min} name {setup hold} {
    set count 0
    foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        puts $out [format "%s %s %.3f" $name [get_full_name [get_property $path endpoint]] [expr {[$path slack] * 1e12}]]
        incr count
    }
    puts [format "view_timing: %d %s endpoints" $count $name]
}
close $out
file rename -force $slacks.tmp $slacks
puts "view_timing: wrote $report and $slacks"
