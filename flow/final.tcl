# ------------------------------------------------------------------
# final.tcl  routed database, DEF, netlists, parasitics and timing
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

set block [ord::get_db_block]

# Database and DEF come first, because extraction drops the router's
# patches from the session.
write_db  $::env(STAGE_OUT)
write_def $::env(FINAL_DEF)

# The logical netlist leaves out fill and taps; the physical one keeps
# every cell and the supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(FINAL_NETLIST)
write_verilog -include_pwr_gnd $::env(FINAL_PHYSICAL_NETLIST)

# ASAP7 has one set of extraction rules, so one SPEF serves every
# corner. Each corner reads it for itself.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FINAL_SPEF)
foreach corner {ss ff} {
    read_spef -corner $corner $::env(FINAL_SPEF)
}
report_stage final
puts "final: mean arrival of clk [format %.1f [mean_clock_arrival clk ss]] ps at ss, [format %.1f [mean_clock_arrival clk ff]] ps at ff"
report_buffer_tree scan_en
