# ------------------------------------------------------------------
# scan_stitch.tcl  top's own chains, stitched by location
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A first placement without timing gives the flops their places.
global_placement -density $::env(PLACE_DENSITY) {*}[placement_seed $::env(PLACE_SEED)]

# ==================================================================
# Chains
# ==================================================================

# The top's own chains are the first TOP_OWN_CHAINS scan ports. The
# last of them takes the ring_clk flops, the others share the clk
# flops evenly.
set file   [open $::env(PARAMS_FILE)]
set params [read $file]
close $file
foreach name {TOP_OWN_CHAINS SCAN_CHAINS SLICES} {
    if {![regexp "localparam\\s+$name\\s*=\\s*(\\d+)" $params -> count($name)]} {
        error "scan_stitch: $name not found in $::env(PARAMS_FILE)"
    }
}
set own_chains  $count(TOP_OWN_CHAINS)
set core_chains [expr {$own_chains - 1}]
set ring_chain  [expr {$own_chains - 1}]

# The scan ports hold the own chains and then every slice's.
set ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr ports
    }
}
set want [expr {$own_chains + $count(SLICES) * $count(SCAN_CHAINS)}]
if {$ports != $want} {
    error "scan_stitch: $ports scan inputs, the parameters give $want"
}

set core_clock [[$block findBTerm clk] getNet]
set ring_clock [[$block findBTerm ring_clk] getNet]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se eq "NULL" || [[$inst getMaster] isBlock]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq $core_clock} {
        lappend core_flops $inst
    } elseif {$clock eq $ring_clock} {
        lappend ring_flops $inst
    } else {
        error "scan_stitch: [$inst getName] is on neither clock"
    }
}

# Flops in strips of 20 um from west to east, up one strip and down the
# next, so that each chain is one compact stretch of the spine.
set strip [expr {20 * $dbu}]
proc by_place {flops strip} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$x / $strip}]
        set key  [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# The first stage of a synchronizer never ends a chain, so that no
# chain output follows a flop that may go metastable.
proc sync_first {inst} {
    string match $::env(SCAN_SYNC_FIRST) [$inst getName]
}

# The scan ports stand at the southwest corner, so each chain ends at
# the flop of its two ends nearer to that corner.
proc toward_ports {chain} {
    lassign [[lindex $chain 0] getLocation] x0 y0
    lassign [[lindex $chain end] getLocation] x1 y1
    if {$x1 + $y1 > $x0 + $y0} {
        set chain [lreverse $chain]
    }
    if {[sync_first [lindex $chain end]]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    return $chain
}

set chains {}
set ordered [by_place $core_flops $strip]
set per     [expr {int(ceil([llength $ordered] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set chains $chain [toward_ports [lrange $ordered [expr {$chain * $per}] [expr {($chain + 1) * $per - 1}]]]
}
dict set chains $ring_chain [toward_ports [by_place $ring_flops $strip]]

# ==================================================================
# Stitching
# ==================================================================

# The RTL ties the own scan outputs low and leaves the scan inputs
# unread; both are joined to their chain here. ASAP7 scan flops have
# QN only, so each stage inverts.
set ties {}
dict for {chain flops} $chains {
    set port_in  [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set net_in   [$port_in getNet]
    if {$net_in eq "NULL"} {
        set net_in [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $net_in
    }
    set old_out [$port_out getNet]
    if {$old_out ne "NULL"} {
        foreach iterm [$old_out getITerms] {
            lappend ties [$iterm getInst]
        }
        $port_out disconnect
    }

    set previous $net_in
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    $port_out connect $previous
    puts [format "scan_stitch: chain %d, %d flops, ends at %s" $chain [llength $flops] [[lindex $flops end] getName]]
}

# The cells that drove the old outputs, ties and buffers, are left
# without a load; each goes, and so does its driver once it has none.
proc drop_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                drop_unloaded $driver
            }
        }
    }
}
foreach inst [lsort -unique $ties] {
    drop_unloaded $inst
}

write_db $::env(STAGE_OUT)
