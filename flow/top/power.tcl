# ------------------------------------------------------------------
# power.tcl  top power grid over the spine and the slices
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Spine and top straps
# ==================================================================

# The M7 straps are the top's supply pins, which the chip's M8 straps
# feed where they cross. In the spine, M5 and M6 straps bring them down
# to the cell rails. The M6 straps are kept sparse, because M6 carries
# the spine buses. At an estimated 60 mW a slice, with chip M8 straps
# 21.6 um apart, this pitch drops about 1.5% of the top's 2.25% share,
# so the slices' reserved M6 bands get no straps of the top's.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via rule puts the M6 to M7 cuts closer than the deck's
# spacing, so the cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# ==================================================================
# Slices
# ==================================================================

# Each slice's supply pins are its M6 straps, outside the bands that it
# keeps free for the top. The top's M7 straps land on them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hiz_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

write_db $::env(STAGE_OUT)
