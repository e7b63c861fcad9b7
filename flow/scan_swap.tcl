# ------------------------------------------------------------------
# scan_swap.tcl  every flop becomes its scan twin
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# flop to scan flop, by master name
foreach pair $::env(SCAN_FLOPS) {
    lassign [split $pair :] plain scan
    set twin($plain) [$db findMaster $scan]
}

# Each flop is made again as its scan twin, under its own name and on
# its own nets, because the twin has two pins more. The scan enable
# joins now; the scan inputs are stitched after the first placement.
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists twin([$master getName])]} {
        continue
    }
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin([$master getName]) $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

# A flop left without a twin would stay out of every chain.
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts "scan_swap: no scan twin for [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "scan_swap: $swapped flops swapped, $plain left plain"
if {$plain > 0} {
    error "scan_swap: flops without a scan twin"
}

write_db $::env(STAGE_OUT)
