# ------------------------------------------------------------------
# tapcells.tcl  rows cut round the macros, well taps and end caps
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

# The halo keeps one micron free of rows round each macro, so that the
# first cells of a bank channel stand next to the bank pins.
set tap TAPCELL_ASAP7_75t_L
tapcell -distance $::env(TAP_DISTANCE) \
        -tapcell_master $tap \
        -endcap_master $tap \
        -halo_width_x $::env(MACRO_HALO) \
        -halo_width_y $::env(MACRO_HALO)

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap} {
        incr taps
    }
}
puts "tapcells: $taps taps and end caps"

write_db $::env(STAGE_OUT)
