# ------------------------------------------------------------------
# top_views.tcl  the top's hand-off views for chip integration
# ------------------------------------------------------------------
# One session a view, from the final top: VIEW is lef, or the corner
# (ss, tt, ff) of a timing model. A timing model reads the top's
# hand-off SPEF (TOP_SPEF), the final DEF extracted as sign-off
# extracts it by flow/extract.tcl, and the slice's hand-off timing
# model of its corner (SLICE_VIEWS).

set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
set view     $::env(VIEW)
set corner   [dict get {lef SS ss SS tt TT ff FF} $view]
set timing   [dict get {lef ss ss ss tt tt ff ff} $view]

# the one corner's cells and the slices' view of that corner
foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $libdir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $::env(SLICE_VIEWS)/hiz_slice_${timing}.lib

read_db $::env(STAGE_IN)

# ==================================================================
# Abstract
# ==================================================================

# The top routes on every layer up to M7 over its whole outline, so
# each layer is closed. The M7 supply straps stay as pins.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
    exit
}

# ==================================================================
# Timing model
# ==================================================================

# The top's constraints, less its driving cells, which
# write_timing_model would count into every input arc.
set sdc_in  [open $::env(TOP_SDC)]
set sdc_out [open [file rootname $::env(STAGE_OUT)].sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc [file rootname $::env(STAGE_OUT)].sdc
read_spef $::env(TOP_SPEF)
write_timing_model -library_name quincy_hiz_$view -cell_name quincy_hiz $::env(STAGE_OUT)
