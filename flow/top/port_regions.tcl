# ------------------------------------------------------------------
# port_regions.tcl  port registers at the ends of the spine
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Port registers
# ==================================================================

# The registers next to a port: behind an input through at most two
# gates (the valid bits pass an AND with the credit), in front of an
# output through at most two.
proc near_registers {net direction depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {$direction eq "input" && ![$iterm isInputSignal]} continue
        if {$direction eq "output" && ![$iterm isOutputSignal]} continue
        if {[$master isSequential]} {
            lappend found $inst
        } elseif {$depth > 0} {
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || $next eq $net || [$other isClocked]} continue
                if {($direction eq "input" && [$other isOutputSignal]) ||
                    ($direction eq "output" && [$other isInputSignal])} {
                    lappend found {*}[near_registers $next $direction [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc port_registers {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
                foreach inst [near_registers $net $direction 2] {
                    dict set found [$inst getName] $inst
                }
                break
            }
        }
    }
    dict values $found
}

# ==================================================================
# Regions
# ==================================================================

# Each group stands in the full height of the spine's rows near its
# edge, as wide as its registers need at the density below. The scan
# twins are in place by now, so the areas are final.
#
# An input port's register must meet hold against a delay of 0 and 8 ps
# of uncertainty, with the clock arriving at it as at the mean. Standing
# PORT_INSET in from the edge, each register gets that from its own
# input wire (about 13 ps at the fast corner for 100 um), where standing
# at the pins it would need a hold buffer on each of some 4,000 inputs.
set region_density 0.5

set rows_lo  [expr {1 << 30}]
set rows_hi  0
set rows_x0  [expr {1 << 30}]
set rows_x1  0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_lo [expr {min($rows_lo, [$box yMin])}]
    set rows_hi [expr {max($rows_hi, [$box yMax])}]
    set rows_x0 [expr {min($rows_x0, [$box xMin])}]
    set rows_x1 [expr {max($rows_x1, [$box xMax])}]
}
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set inset  [expr {int(round($::env(PORT_INSET) * $dbu / $site_w)) * $site_w}]

foreach {name patterns side} {
    west_ports {query_* result_*} west
    east_ports {update_*}         east
} {
    set insts [port_registers $patterns]
    set area  0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set width [expr {$area / $region_density / ($rows_hi - $rows_lo)}]
    set width [expr {int(ceil($width / $site_w)) * $site_w}]
    if {$side eq "west"} {
        set x0 [expr {$rows_x0 + $inset}]
        set x1 [expr {$x0 + $width}]
    } else {
        set x1 [expr {$rows_x1 - $inset}]
        set x0 [expr {$x1 - $width}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $rows_lo $x1 $rows_hi
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "%s: %d registers, %.1f um2, %.3f um wide at x %.3f to %.3f" $name [llength $insts] \
        [expr {$area / $dbu / $dbu}] [expr {double($width) / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}

write_db $::env(STAGE_OUT)
