# ------------------------------------------------------------------
# scan_stitch.tcl  chains stitched by location after a first placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# first placement, for the places of the flops alone
global_placement -density $::env(PLACE_DENSITY) {*}[placement_seed $::env(PLACE_SEED)]

# ==================================================================
# Flops and their clocks
# ==================================================================

# chain count of the slice, from the parameters of the RTL
set params [open $::env(PARAMS_FILE)]
regexp {localparam\s+SCAN_CHAINS\s*=\s*(\d+)} [read $params] -> chains
close $params
set ring_chain $::env(SCAN_RING_CHAIN)

# The driver of a net: an instance pin or a port.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return ""
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# The flop that a flop feeds directly, through buffers and inverters.
proc next_flop {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[string match SDF* $master] && $pin eq "D"} {
                    return $inst
                }
                if {([string match BUF* $master] || [string match INV* $master]) && $pin eq "A"} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return ""
}

set flops(clk)      {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![info exists flops($port)]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', neither clk nor ring_clk"
    }
    lappend flops($port) $inst
}

# ==================================================================
# Order by location
# ==================================================================

# A synchronizer's two stages stay together, first stage first, so a
# chain never ends on a first stage and a first stage feeds only its
# second.
set second_stages {}
foreach clock {clk ring_clk} {
    foreach inst $flops($clock) {
        if {[string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
            set second [next_flop $inst]
            if {$second eq ""} {
                error "scan_stitch: no second stage behind [$inst getName]"
            }
            set follower([$inst getName]) $second
            lappend second_stages [$second getName]
        }
    }
}

# Serpentine order over bands of 16 rows (4.32 um), west to east and
# back, so that each chain keeps to one stretch of the slice.
set band [expr {round(4.32 * $dbu)}]
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# units in order, single flops or synchronizer pairs
proc units {insts band second_stages follower_name} {
    upvar $follower_name follower
    set units {}
    foreach inst [serpentine $insts $band] {
        set name [$inst getName]
        if {$name in $second_stages} {
            continue
        }
        if {[info exists follower($name)]} {
            lappend units [list $inst $follower($name)]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# Chains of one clock share its units evenly, in order.
proc share {units count} {
    set total  [llength $units]
    set shares {}
    for {set c 0} {$c < $count} {incr c} {
        set from [expr {$c * $total / $count}]
        set to   [expr {($c + 1) * $total / $count - 1}]
        set flat {}
        foreach unit [lrange $units $from $to] {
            lappend flat {*}$unit
        }
        lappend shares $flat
    }
    return $shares
}

set core_chains [share [units $flops(clk) $band $second_stages follower] [expr {$chains - 1}]]
set ring_units  [share [units $flops(ring_clk) $band $second_stages follower] 1]

# chain number to its flops
set c 0
foreach chain $core_chains {
    if {$c == $ring_chain} {
        incr c
    }
    set chain_of($c) $chain
    incr c
}
set chain_of($ring_chain) [lindex $ring_units 0]

# ==================================================================
# Stitch
# ==================================================================

# A port's net, made if the port has none.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set ties {}
for {set c 0} {$c < $chains} {incr c} {
    set chain $chain_of($c)

    # scan input to the first flop, then each flop to the next
    set from [port_net "scan_in\[$c\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $from
        set from [[$inst findITerm QN] getNet]
    }

    # The RTL ties each scan output low through a port buffer; the last
    # flop takes the place of the tie at the buffer's input.
    set out    [port_net "scan_out\[$c\]"]
    set driver [net_driver $out]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
        error "scan_stitch: scan_out\[$c\] has no driver to take over"
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
        lappend ties $inst
        $driver disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$c"]
        [$buffer findITerm Y] connect $out
        [$buffer findITerm A] connect $from
    } else {
        set input [$inst findITerm A]
        set tie   [net_driver [$input getNet]]
        if {$tie ne "" && ![string match *dbBTerm* $tie]} {
            lappend ties [$tie getInst]
        }
        $input disconnect
        $input connect $from
    }
    puts [format "scan_stitch: chain %d on %s, %d flops" $c \
        [expr {$c == $ring_chain ? "ring_clk" : "clk"}] [llength $chain]]
}

# tie cells that no longer drive anything
foreach inst [lsort -unique $ties] {
    set used 0
    foreach iterm [[[$inst findITerm L] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# every scan flop has its scan input
set open 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open > 0} {
    error "scan_stitch: $open flops left out of every chain"
}

write_db $::env(STAGE_OUT)
