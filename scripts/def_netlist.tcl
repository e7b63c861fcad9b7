# ------------------------------------------------------------------
# def_netlist.tcl  Verilog netlist of a placed DEF
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# a hardened partition's abstract, at the top
foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
