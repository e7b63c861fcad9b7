# ------------------------------------------------------------------
# global_place.tcl  placement and repair of the top's own cells
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]

global_placement \
    -density     $::env(PLACE_DENSITY) \
    {*}[placement_seed $::env(PLACE_SEED)]

# The port register regions have done their work once the registers
# stand at the edges. Buffers that the repairs add behind a register
# would join its group and be pulled back into the region, so the
# groups and regions are dissolved here.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# Slew, load and long wires, then setup against the slices' pins. Cell
# area is cheap in the nearly empty spine, but every repeater counts
# against the top's cell budget, so speed is bought at a low price and
# the repairs choose from all buffer sizes.
price_area_per_period 0.5
set_opt_config -disable_buffer_pruning 1
estimate_parasitics -placement

# The spine runs are repeated with BUFx6f and larger, which the later
# sizing takes down again where slack allows. At three lanes that left
# the top with 52 ps of setup slack at placement, against 2 ps with
# every buffer size allowed here, at the same area. Design repair takes
# no SLVT cell (DESIGN_REPAIR_DONT_USE): the threshold of a repeater is
# left to setup repair, on the paths that need it.
set small_buffers {BUFx2_* BUFx3_* BUFx4_* BUFx5_*}
set_dont_use $small_buffers
set_dont_use $::env(DESIGN_REPAIR_DONT_USE)
repair_design
unset_dont_use $small_buffers
unset_dont_use $::env(DESIGN_REPAIR_DONT_USE)
set_dont_use $::env(DONT_USE_CELLS)

# A small negative margin keeps setup repair from buying its own margin
# of 1 to 1.5% of the period with about 3,500 more buffers. Sizing alone
# then closes the spine runs with some 100 ps to spare.
repair_timing -setup -setup_margin -10

# Every net over 50 um is a spine run
# and keeps to M4 and up, whose RC the estimates already take.
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > 50 * [$block getDbUnitsPerMicron]} {
        lappend long_nets [$net getName]
    }
}
route_nets_on_layers M4-$::env(MAX_ROUTING_LAYER) [get_nets $long_nets]
puts "global_place: [llength $long_nets] nets over 50 um on M4 and up"

report_design_area
write_db $::env(STAGE_OUT)
