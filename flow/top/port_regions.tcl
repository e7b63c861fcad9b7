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

proc port_registers {patterns {skip {}}} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {$net eq "NULL" || [dict exists $skip $name]} continue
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

# The band wires' ports stand on the west edge outside the spine
# (floorplan.tcl); their registers are placed below, beside the bands.
set spine_lo [expr {1 << 30}]
set spine_hi 0
foreach row [$block getRows] {
    if {[string match *_side* [$row getName]]} continue
    set spine_lo [expr {min($spine_lo, [[$row getBBox] yMin])}]
    set spine_hi [expr {max($spine_hi, [[$row getBBox] yMax])}]
}
set band_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match query_* $name] && ![string match result_* $name]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] > $spine_hi || [$box yMax] < $spine_lo} {
        dict set band_ports $name [expr {[$box yCenter]}]
    }
}
puts "band ports: [dict size $band_ports]"

set rows_lo  [expr {1 << 30}]
set rows_hi  0
set rows_x0  [expr {1 << 30}]
set rows_x1  0
foreach row [$block getRows] {
    # the spine's rows; those beside the bands are the band plan's
    if {[string match *_side* [$row getName]]} continue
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
    set insts [port_registers $patterns $band_ports]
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

# ==================================================================
# Band wires
# ==================================================================

# Each band wire runs from its port on the west edge along its band's
# M6 over column 0 to its port register, which stands in the channel
# between columns 0 and 1 level with the band, and on along the band to
# a drop on M7 to its slice pin in column 1 (specification, section
# 9.10). Here
#   - the port register, and the inverters and buffers between it and
#     the slice pin or the port, join a region in that channel beside
#     the band,
#   - the nets from the port to the register and from the register's
#     side to the slice pin are held from design repair's buffering and
#     kept on M6 and M7 (global_place.tcl).
# rows beside the bands: the west margin's and the channel's
set slices_x0 [expr {1 << 30}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set slices_x0 [expr {min($slices_x0, [[$inst getBBox] xMin])}]
    }
}
set margin_rows  [list]
set channel_rows [list]
foreach row [$block getRows] {
    if {![string match *_side* [$row getName]]} continue
    if {[[$row getBBox] xMax] <= $slices_x0} {
        lappend margin_rows $row
    } else {
        lappend channel_rows $row
    }
}
if {[llength $channel_rows] == 0 || [llength $margin_rows] == 0} {
    error "no rows in the west margin or the channel beside the bands"
}

# The cells that drive a band wire are strong LVT ones, held at their
# size, since repair may not buffer the held nets: BAND_BUFFER for a
# buffer (and the port's buffer in the west margin), BAND_INVERTER for
# an inverter.
set band_buffer   [[ord::get_db] findMaster $::env(BAND_BUFFER)]
set band_inverter [[ord::get_db] findMaster $::env(BAND_INVERTER)]
proc strong_driver {net} {
    global band_buffer band_inverter
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match INV* $name]} {
            $inst swapMaster $band_inverter
        } elseif {[string match BUF* $name]} {
            $inst swapMaster $band_buffer
        } else {
            error "band net [$net getName] is driven by $name, which is not a buffer or an inverter"
        }
        $inst setDoNotTouch 1
        return $inst
    }
    return ""
}

# the cells of a chain: from a net, through buffers and inverters with
# one load, to the next register or slice pin
proc chain_cells {net} {
    set cells {}
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                return [list $cells $net $iterm]
            }
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                set next [[$iterm getInst] getFirstOutput]
                lappend cells [$iterm getInst]
            }
        }
        if {$next eq "" || [$next getNet] eq "NULL"} {
            error "band chain from [$net getName] ends without a register or slice pin"
        }
        set net [$next getNet]
    }
}

# the band of each port: its pins cluster by band, with gaps between
# bands far wider than a track
set band_of {}
set key  -1
set last -1e9
foreach {name y} [lsort -real -index 1 -stride 2 $band_ports] {
    if {$y - $last > 5 * $dbu} {
        incr key
    }
    dict set band_of $name $key
    set last $y
}
puts "band ports: [expr {$key + 1}] bands"

set groups {}
set margin_groups {}
set held   0
set landing_cell [[ord::get_db] findMaster $::env(BAND_LANDING)]
foreach {name y} $band_ports {
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set registers [near_registers $net [expr {$input ? "input" : "output"}] 2]
    if {[llength $registers] != 1} {
        error "band port $name has [llength $registers] port registers"
    }
    set register [lindex $registers 0]
    if {$input} {
        # port -> landing buffer -> register D; register -> inverters ->
        # slice pin. The landing buffer ends the held wire from the port
        # beside the register, so that hold repair can pad the short net
        # behind it: the register's clock arrives later than the port's
        # reference.
        set d [$register findITerm D]
        if {[$d getNet] ne $net || [llength [$net getITerms]] != 1} {
            error "band port $name does not drive its register's D alone"
        }
        set safe    [regsub -all {[^A-Za-z0-9_]} $name _]
        set landing [odb::dbInst_create $block $landing_cell band_landing_$safe]
        set inner   [odb::dbNet_create $block band_landing_${safe}_net]
        $d disconnect
        $d connect $inner
        [$landing findITerm Y] connect $inner
        # the port's buffer in the west margin drives the band wire
        set driver  [odb::dbInst_create $block $band_buffer band_port_$safe]
        set port_net [odb::dbNet_create $block band_port_${safe}_net]
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $port_net
        [$landing findITerm A] connect $port_net
        $driver setDoNotTouch 1
        dict lappend margin_groups [dict get $band_of $name] $driver
        lassign [chain_cells [[$register getFirstOutput] getNet]] cells slice_net load
        if {![[[$load getInst] getMaster] isBlock]} {
            error "band port $name: its register does not reach a slice pin"
        }
        if {[strong_driver $slice_net] eq ""} {
            error "band port $name: nothing drives its wire to the slice pin"
        }
        lappend cells $landing
    } else {
        # slice pin -> register D; register -> inverters -> port
        set slice_net [[$register findITerm D] getNet]
        set driven 0
        foreach iterm [$slice_net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                incr driven
            }
        }
        if {$driven != 1 || [llength [$slice_net getITerms]] != 2} {
            error "band port $name: the register's input is not a net from one slice pin"
        }
        set cells {}
        set port_net [[$register getFirstOutput] getNet]
        while {[llength [$port_net getBTerms]] == 0} {
            set next ""
            foreach iterm [$port_net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend cells [$iterm getInst]
                    set next [[[$iterm getInst] getFirstOutput] getNet]
                }
            }
            if {$next eq ""} {
                error "band port $name: its register does not reach the port"
            }
            set port_net $next
        }
        if {[strong_driver $port_net] eq ""} {
            error "band port $name: its register's wire to the port has no buffer or inverter"
        }
    }
    $port_net  setDoNotTouch 1
    $slice_net setDoNotTouch 1
    incr held 2
    dict lappend groups [dict get $band_of $name] $register {*}$cells
}

# regions in the channel, one a band, over the channel's rows beside it
dict for {key cells} $groups {
    set ys {}
    foreach {name y} $band_ports {
        if {[dict get $band_of $name] == $key} {
            lappend ys $y
        }
    }
    set lo [tcl::mathfunc::min {*}$ys]
    set hi [tcl::mathfunc::max {*}$ys]
    set x0 [expr {1 << 30}]
    set x1 0
    set y0 [expr {1 << 30}]
    set y1 0
    foreach row $channel_rows {
        set box [$row getBBox]
        # the rows of this band lie within its reach of its tracks
        if {[$box yMax] < $lo - 6 * $dbu || [$box yMin] > $hi + 6 * $dbu} continue
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set region [odb::dbRegion_create $block band_registers_$key]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region band_registers_$key]
    set area 0.0
    foreach inst $cells {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    puts [format "band_registers_%d: %d cells, %.1f um2 in %.3f x %.3f um (%.0f%%)" $key [llength $cells] \
        [expr {$area / $dbu / $dbu}] [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
        [expr {100.0 * $area / ($x1 - $x0) / ($y1 - $y0)}]]
}
# regions in the west margin, one a band, for the ports' buffers
dict for {key cells} $margin_groups {
    set ys {}
    foreach {name y} $band_ports {
        if {[dict get $band_of $name] == $key} {
            lappend ys $y
        }
    }
    set lo [tcl::mathfunc::min {*}$ys]
    set hi [tcl::mathfunc::max {*}$ys]
    set x0 [expr {1 << 30}]
    set x1 0
    set y0 [expr {1 << 30}]
    set y1 0
    foreach row $margin_rows {
        set box [$row getBBox]
        if {[$box yMax] < $lo - 6 * $dbu || [$box yMin] > $hi + 6 * $dbu} continue
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set region [odb::dbRegion_create $block band_ports_$key]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region band_ports_$key]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "band_ports_%d: %d buffers in %.3f x %.3f um" $key [llength $cells] \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}
puts "band wires: [dict size $band_ports], $held nets held on M6 and M7"

write_db $::env(STAGE_OUT)
