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
# to the cell rails. The slices' reserved M6 bands get no straps of the
# top's.
#
# Each net's straps repeat every 5.4 um on M5 and M7 and every 10.8 um
# on M6. At twice these pitches the static drop read 3.75% on VDD at the
# west port registers, whose rails fed M5 straps 10.8 um apart, and
# 2.56% at the slices, whose whole current enters their M6 pins, above
# the top's 2.25% share. M5 and M7 carry few signals in the spine, and
# the denser M6 straps take about 1% of its M6 tracks.
#
# The M6 straps stand in the spine alone. Over a slice a strap would
# lie on the slice's own M6 supply pins, and the vias of both grids to
# M7 would then stand closer than the cut spacing allows.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rows_lo [expr {1 << 30}]
set rows_hi 0
foreach row [$block getRows] {
    set rows_lo [expr {min($rows_lo, [[$row getBBox] yMin])}]
    set rows_hi [expr {max($rows_hi, [[$row getBBox] yMax])}]
}
set core_lo  [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set rows_lo  [expr {double($rows_lo) / $dbu}]
set rows_hi  [expr {double($rows_hi) / $dbu}]
set m6_pitch 10.8
set m6_first [expr {5.4 + ceil(($rows_lo - $core_lo - 5.4) / $m6_pitch) * $m6_pitch}]
set m6_count [expr {int(floor(($rows_hi - $core_lo - $m6_first) / $m6_pitch)) + 1}]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch $m6_pitch -offset $m6_first -number_of_straps $m6_count
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4  -offset 2.7 -extend_to_boundary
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
