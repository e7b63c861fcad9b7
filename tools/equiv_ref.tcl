# ------------------------------------------------------------------
# equiv_ref.tcl  slice RTL as the equivalence reference
# ------------------------------------------------------------------
# Settings come from tools/equiv.mk through the environment.

set libdir $::env(PLATFORM_DIR)/lib/NLDM

# The RTL instantiates the clock gate cell and the macros, so only
# their libraries are read.
read_liberty $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro $::env(MACROS) {
    read_liberty $libdir/$macro.lib
}

read_rtl -top $::env(EQUIV_TOP) -include $::env(EQUIV_INCLUDE) {*}$::env(EQUIV_RTL)

# The layout drives the scan outputs from the chains, which the RTL
# ties low, so neither side compares them.
remove_ports $::env(EQUIV_REMOVE_PORTS)

write_reference -findings $::env(EQUIV_REF).findings $::env(EQUIV_REF)
