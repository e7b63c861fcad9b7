# ------------------------------------------------------------------
# synth_top.tcl  top synthesis around the hardened slices
# ------------------------------------------------------------------
# Settings come from tools/top.mk through the environment.

set top       $::env(SYNTH_TOP)
set platform  $::env(PLATFORM_DIR)
set libdir    $platform/lib/NLDM
set out       $::env(SYNTH_OUT)
set reports   $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# ==================================================================
# Libraries
# ==================================================================

# Logic from all three thresholds, flops from LVT. The slice is a cell
# of its own timing view, read last since the first file sets the unit.
foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $::env(SLICE_LIB)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
flow_source $platform/setRC.tcl

# cells the kit bars, and those without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}

# ==================================================================
# Design
# ==================================================================

read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity, one cell for each register
# bit of the RTL, so that equivalence pairs them and scan reaches each.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ==================================================================
# Synthesis
# ==================================================================

synthesize -effort high

report_results                > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat       > $reports/synth_cells.txt
report_checks -path_count 20 -format end > $reports/synth_ends.txt
report_checks -path_count 5   > $reports/synth_paths.txt
write_netlist -flat -paths $out
