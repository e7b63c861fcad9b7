# ------------------------------------------------------------------
# equiv_net.tcl  placed slice netlist for equivalence
# ------------------------------------------------------------------
# Settings come from tools/equiv.mk through the environment.

read_db $::env(EQUIV_DB)

# The scan outputs leave the comparison, as in the reference. They go
# from this session only, never from the database on disk.
set block   [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(EQUIV_REMOVE_PORTS) {
        if {[string match "${pattern}\\\[*" [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
puts "equiv_net: $removed port bits removed"
if {$removed == 0} {
    error "equiv_net: no port matches $::env(EQUIV_REMOVE_PORTS)"
}

# Taps and other cells without a signal pin hold no logic.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "equiv_net: cells left out, $physical"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
