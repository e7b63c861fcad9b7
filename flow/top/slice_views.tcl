# ------------------------------------------------------------------
# slice_views.tcl  slice abstract and timing views for the top
# ------------------------------------------------------------------
# One session a view, from the routed slice: VIEW is lef, or the
# corner (ss, tt, ff) of a timing model. With several corners loaded,
# each model would take the slow corner's clock-to-output, which hides
# hold misses at the top.

set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
set view     $::env(VIEW)
set corner   [dict get {lef SS ss SS tt TT ff FF} $view]

# the one corner's cells and the slice's SRAMs
foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $libdir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeram7_256x32.lib

read_db $::env(STAGE_IN)

# ==================================================================
# Abstract
# ==================================================================

# Every layer that the slice uses is closed over its whole outline, but
# for the reserved M6 bands, which the slice keeps as routing
# obstructions of its own and the top may route in. Those are opened
# again in the written M6 obstruction.
if {$view eq "lef"} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6" && [$box dx] == [$die dx]} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    if {![llength $bands]} {
        error "slice_views: the slice has no reserved M6 bands"
    }
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)

    proc um {dbu_value} {
        format %.3f [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
    set width  [um [$die dx]]
    set strips {}
    set low    0
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band band_lo band_hi
        lappend strips "     RECT  0 [um $low] $width [um $band_lo] ;"
        set low $band_hi
    }
    lappend strips "     RECT  0 [um $low] $width [um [$die dy]] ;"

    set file [open $::env(STAGE_OUT)]
    set text [read $file]
    close $file
    if {![regsub {    LAYER M6 ;\n     RECT  [^\n]*\n} $text "    LAYER M6 ;\n[join $strips \n]\n" text]} {
        error "slice_views: no M6 obstruction in the abstract"
    }
    set file [open $::env(STAGE_OUT) w]
    puts -nonewline $file $text
    close $file
    puts [format "slice_views: %d M6 bands left open" [llength $bands]]
    exit
}

# ==================================================================
# Timing model
# ==================================================================

# The slice's constraints, less its driving cells: write_timing_model
# would count the port driver into every arc, and at the top the real
# driver stands in the netlist.
set sdc_in  [open $::env(SLICE_SDC)]
set sdc_out [open [file rootname $::env(STAGE_OUT)].sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

# The tree is built, so clocks propagate and the arcs hold the slice's
# insertion delay; the wires are the routed slice's extracted ones, the
# one set of the kit's rules serving every corner.
set ::clock_tree_built 1
read_sdc [file rootname $::env(STAGE_OUT)].sdc
read_spef $::env(SLICE_SPEF)
puts [format "slice_views: mean arrival of clk %.1f ps at %s" [mean_clock_arrival clk] $view]
write_timing_model -library_name hiz_slice_$view -cell_name hiz_slice $::env(STAGE_OUT)
