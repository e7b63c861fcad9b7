# ------------------------------------------------------------------
# scan_chains.tcl  chain lengths, polarity and clocks of a netlist
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach netlist $::env(SCAN_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(SCAN_TOP)

set block [ord::get_db_block]

# The port buffers and repeaters that a scan hop may pass through.
proc is_repeater {master} {
    regexp {^(BUF|INV|HB|CKINV)} $master
}

# Loads of a net through repeaters, each with the inversions on its way.
proc loads {net} {
    set found {}
    set nets  [list [list $net 0]]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set further {}
        foreach item $nets {
            lassign $item net invert
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[is_repeater $master]} {
                    set flip [string match *INV* $master]
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend further [list [$out getNet] [expr {$invert ^ $flip}]]
                        }
                    }
                } else {
                    lappend found [list $iterm $invert]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list $bterm $invert]
                }
            }
        }
        set nets $further
    }
    return $found
}

# The clock port behind a clock pin, through clock gates and repeaters.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [$inst findITerm CLK]
            } elseif {[is_repeater $master]} {
                set next [$inst findITerm A]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# ==================================================================
# Trace each chain
# ==================================================================

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}

set lengths {}
set inverts {}
set rings   {}
set broken  0

# A chain that cannot be traced is written with length 0, so that the
# simulation still runs and fails it.
for {set c 0} {$c < $chains} {incr c} {
    set net    [[$block findBTerm "scan_in\[$c\]"] getNet]
    set length 0
    set invert 0
    set clocks {}
    set fault  ""
    while {$fault eq ""} {
        if {$net eq "NULL"} {
            set fault "unconnected after $length flops"
            break
        }
        set next  {}
        set ended 0
        foreach item [loads $net] {
            lassign $item load flip
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$c\]"} {
                    set ended 1
                    set invert [expr {$invert ^ $flip}]
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next $item
            }
        }
        if {$ended} {
            break
        }
        if {[llength $next] != 1} {
            set fault "[llength $next] scan inputs after $length flops"
            break
        }
        lassign [lindex $next 0] si flip
        set flop [$si getInst]
        lappend clocks [clock_port [$flop findITerm CLK]]
        set out    [$flop findITerm QN]
        set invert [expr {$invert ^ $flip ^ ($out ne "NULL")}]
        if {$out eq "NULL"} {
            set out [$flop findITerm Q]
        }
        set net [$out getNet]
        incr length
        if {$length > 100000} {
            set fault "no end after $length flops"
        }
    }
    set clocks [lsort -unique $clocks]
    if {$fault eq "" && [llength $clocks] != 1} {
        set fault "flops on [llength $clocks] clocks ([join $clocks {, }])"
    }
    if {$fault ne ""} {
        puts "scan_chains: chain $c: $fault"
        incr broken
        set length 0
    } else {
        puts [format "scan_chains: chain %2d  %4d flops  on %-8s  %s" $c $length $clocks \
            [expr {$invert ? "inverting" : "non-inverting"}]]
    }
    lappend lengths $length
    lappend inverts $invert
    lappend rings   [expr {[lindex $clocks 0] eq "ring_clk"}]
}

# ==================================================================
# Expectations
# ==================================================================

set out [open $::env(SCAN_EXPECT) w]
puts $out "localparam int CHAINS = $chains;"
puts $out "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};"
puts $out "localparam bit RING   \[CHAINS\] = '{[join $rings {, }]};"
close $out

puts "scan_chains: $chains chains, $broken not traced"
