# ------------------------------------------------------------------
# power.tcl  slice grid and the reserved M6 bands for the top
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]

# ==================================================================
# Reserved M6 bands
# ==================================================================

# A third of the M6 tracks is left to the top in evenly spaced bands.
# Each band holds a whole number of tracks, the least that makes the
# bands together a third of all tracks over the core.
set m6        [$tech findLayer M6]
set m6_pitch  [expr {[$m6 getPitchY] / double($dbu)}]
set tracks    [expr {int(floor($core_h / $m6_pitch))}]
set count     $::env(M6_BAND_COUNT)
set band_h    [expr {ceil(ceil($tracks / 3.0) / $count) * $m6_pitch}]
set period    [expr {$core_h / $count}]
if {$band_h > 10.0} {
    error "power: M6 bands of $band_h um exceed 10 um, so raise M6_BAND_COUNT"
}

# Routing blockages keep the slice's own wires out of the bands.
set bands {}
for {set i 0} {$i < $count} {incr i} {
    set y0 [expr {$core_y0 + ($i + 0.5) * $period - $band_h / 2}]
    set y1 [expr {$y0 + $band_h}]
    lappend bands [list $y0 $y1]
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {round($y0 * $dbu)}] [$die xMax] [expr {round($y1 * $dbu)}]
    puts [format "power: M6 band %d from %.3f to %.3f um" $i $y0 $y1]
}
puts [format "power: %d bands of %.3f um, %.1f%% of %d M6 tracks" \
    $count $band_h [expr {100.0 * $count * $band_h / $m6_pitch / $tracks}] $tracks]

# ==================================================================
# Grid
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 along the rows; M5 straps across the whole core,
# also over the banks; M6 straps, the slice's supply pins, in the
# stretches between the reserved bands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Two pairs of M6 straps in each stretch between bands, a quarter and
# three quarters of the way across it. Taken round the period, the
# same two series also put one pair in each half stretch at the south
# and north edges.
set strap_w   0.576
set strap_gap 0.192
set free      [expr {$period - $band_h}]
foreach share {0.25 0.75} {
    set centre [expr {$period / 2 + $band_h / 2 + $share * $free}]
    set offset [expr {fmod($centre, $period) - $strap_w - $strap_gap / 2}]
    add_pdn_stripe -grid core -layer M6 -width $strap_w -spacing $strap_gap -pitch $period -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M5 straps reach the M4 supply bars of every macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(STAGE_OUT)
