# ------------------------------------------------------------------
# extract.tcl  extraction of a routed layout as sign-off extracts it
# ------------------------------------------------------------------
# Runs in OpenROAD on a routed DEF and writes one SPEF. The top's stages
# after detailed routing read it at both corners, and the hand-off SPEF
# of each level, in both revisions, is this extraction of its final DEF.
#
# The layout flow's own extraction cuts a long wire into many short
# pieces and spreads its ground and coupling capacitance along them.
# Sign-off's extraction keeps each straight segment between two
# junctions as one resistor, splits its ground capacitance onto the
# segment's two ends and hangs its coupling capacitance on one end. On
# a long bus segment that end is often the far one, so sign-off reads
# up to 60% more wire delay there, with about the same total
# capacitance and resistance. On the routed top of release 1.1 the
# worst bus path read 35.6 ps of setup slack on the flow's extraction
# and 4.3 ps on sign-off's, in the same timing session (record
# rc-correlation-1). No setting of the flow's extraction closed that
# gap, so this stage extracts with the OpenROAD extractor and the kit's
# rules, which is the model that sign-off reads.
#
# PLATFORM_DIR  the kit's platform folder (LEFs, rules, setRC.tcl)
# EXTRACT_LEFS  the abstracts of the blocks that the DEF places: the
#               slice's at the top, the SRAMs' in the slice
# EXTRACT_DEF   the routed DEF
# EXTRACT_SPEF  the SPEF to write

set platform $::env(PLATFORM_DIR)

set inputs [list $::env(EXTRACT_DEF) {*}$::env(EXTRACT_LEFS)]
if {[llength $inputs] < 2} {
    puts "extract: ERROR EXTRACT_LEFS names no abstract"
    exit 1
}
foreach input $inputs {
    if {![file readable $input]} {
        puts "extract: ERROR $input cannot be read"
        exit 1
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach abstract $::env(EXTRACT_LEFS) {
    read_lef $abstract
}
read_def $::env(EXTRACT_DEF)

# The kit's resistance of each via cut, which the extractor reads from
# the technology's layers; setRC.tcl gives it in the units of the
# cells' Liberty, which one library sets.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
    puts "extract: $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm a cut"
}

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set out $::env(EXTRACT_SPEF)
file delete -force $out
write_spef $out.tmp
file rename -force $out.tmp $out
puts "extract: wrote $out"
