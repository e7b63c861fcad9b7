# ------------------------------------------------------------------
# pins.tcl  every pin on the north edge, which faces the spine
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set layer $::env(PIN_LAYER)

# Port names of the block that match one of the patterns.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# ring and its scan chain at the west end, toward the ring head
set ring_chain $::env(SCAN_RING_CHAIN)
set ring_pins  [ports_matching [list ring_* "scan_in\\\[$ring_chain\\\]" "scan_out\\\[$ring_chain\\\]"]]

# rasterizer side in the west half, backend side in the east half
set query_pins  [ports_matching {query_* result_*}]
set update_pins [ports_matching {update_*}]

# core clock in the middle, with the reset and the other chains
set middle_pins {}
foreach name [ports_matching {rst_n scan_en scan_in* scan_out*}] {
    if {$name ni $ring_pins} {
        lappend middle_pins $name
    }
}

# edge stretches, as shares of the die width
set stretches [list \
    $ring_pins   0.01 0.10 \
    $query_pins  0.10 0.47 \
    $middle_pins 0.47 0.53 \
    $update_pins 0.53 0.99 ]
foreach {pins from to} $stretches {
    set_io_pin_constraint -pin_names $pins \
        -region [format "top:%.3f-%.3f" [expr {$from * $die_w}] [expr {$to * $die_w}]]
}

place_pin -pin_name clk -layer $layer -location [list [expr {$die_w / 2}] $die_h] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $layer \
    -exclude left:* -exclude right:* -exclude bottom:*

# every port has its pin
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        incr unplaced
    }
}
puts "pins: [llength $ring_pins] ring, [llength $query_pins] query, [llength $middle_pins] middle, [llength $update_pins] update"
if {$unplaced > 0} {
    error "pins: $unplaced ports without a pin"
}

write_db $::env(STAGE_OUT)
