# ------------------------------------------------------------------
# load_corners.tcl  slow and fast corners, database and constraints
# ------------------------------------------------------------------
# From the clock tree on, each stage times setup at the slow corner and
# hold at the fast one in the same session. A stage that reads a built
# tree sets ::clock_tree_built to 1 first, so that the constraints take
# the port budgets from the mean clock arrival.

set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM

# cells of three thresholds, LVT flops and clock gates, and the SRAMs,
# whose one typical view serves both corners
define_corners ss ff
foreach {corner kit} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $libdir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $libdir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
        read_liberty -corner $corner $libdir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $libdir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_LVT_${kit}_nldm_220123.lib
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $libdir/$macro.lib
    }
}

read_db $::env(STAGE_IN)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock wires are estimated as M5, where the tree's upper levels run.
set_wire_rc -clock -layer M5
