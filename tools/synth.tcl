# ------------------------------------------------------------------
# synth.tcl  slice synthesis at the slow corner
# ------------------------------------------------------------------
# Settings come from flow/flow.mk through the environment.

set top       $::env(SYNTH_TOP)
set platform  $::env(PLATFORM_DIR)
set libdir    $platform/lib/NLDM
set out       $::env(SYNTH_OUT)
set reports   $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# ==================================================================
# Libraries
# ==================================================================

# Logic comes from all three thresholds, flops and clock gates from LVT
# alone, so the other two sequential libraries are not read. The first
# file read sets the time unit (ps), so the macros come last.
foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# cells that the kit bars, and flops without a scan twin
set_dont_use $::env(DONT_USE_CELLS)

# ==================================================================
# Design
# ==================================================================

read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity, one cell for each register
# bit of the RTL, so that equivalence pairs them and scan reaches each.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay kept across optimisation only to name their cells.
set_keep_hierarchy -all -across

# both resets are synchronous inputs
set_reset_inputs {rst_n ring_rst_n}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates that the RTL instantiates stay, even where always open.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# ==================================================================
# Synthesis
# ==================================================================

synthesize -effort high

report_results              > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat     > $reports/synth_cells.txt
report_cell_usage           > $reports/synth_units.txt
report_checks -path_count 20 -format end > $reports/synth_ends.txt
report_checks -path_count 5 > $reports/synth_paths.txt
write_netlist -flat -paths $out
