# ------------------------------------------------------------------
# flat_timing_inputs.tcl  netlist and estimated SPEF from a placed DEF
# ------------------------------------------------------------------
# Runs in openroad. INPUT_DEF names the placed DEF, INPUT_LEFS the LEFs
# of its macros, INPUT_LIBS their Liberty, and INPUT_NETLIST and
# INPUT_SPEF the files to write. The parasitics are estimated from the
# placement, so they stand in for extraction only until the layout is
# routed.

set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM

# slow corner libraries, every threshold
foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(INPUT_LIBS) {
    read_liberty $lib
}

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(INPUT_LEFS) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)

# Taps, fill and decap have no signal pin and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(INPUT_NETLIST)

# placement estimate of every net
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(INPUT_SPEF)
puts "flat_timing_inputs: wrote $::env(INPUT_NETLIST) and $::env(INPUT_SPEF)"
