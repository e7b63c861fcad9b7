# ------------------------------------------------------------------
# cts.tcl  clock trees, SRAM clocks and timing repair
# ------------------------------------------------------------------

set ::clock_tree_built 0
source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_reports.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]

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

# ==================================================================
# Trees
# ==================================================================

# LVT buffers, with the skew bounded so that the tree builder does not
# spend it on data paths: the port registers must stay near the mean.
# The SRAM clock pins stay on the clock net. The tree builder takes
# them as sinks of the register tree, each behind a leaf of its own and
# balanced with the registers, so their inputs need no more hold
# padding than a register's. Disconnecting them for the build and
# hanging them on the nearest register leaf after it was tried: the
# banks at the east end lay 50 to 70 um from any ungated leaf, and
# their wires made them 30 to 50 ps later than the mean.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers \
                     -root_buf BUFx12f_ASAP7_75t_L \
                     {*}[tree_skew_bound $::env(CTS_MAX_SKEW)]

# ==================================================================
# SRAM clocks
# ==================================================================

# A clock net is free when buffers alone lead from it to the clock port,
# so no clock gate lies ahead of it.
proc free_clock_net {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        if {[string match *dbBTerm* $driver]} {
            return [expr {$driver eq $port}]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

# The constraints are read again behind the tree: clocks propagate, and
# the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Every SRAM clock pin must sit on a free leaf of the core tree, and
# arrive within the skew limit of the registers' mean.
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set mean       [mean_clock_arrival $::env(CLOCK_PORT) ss]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pins 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {![free_clock_net $net $clock_port]} {
            continue
        }
        incr clock_pins
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        with_output_to_variable arrival {report_arrival -scene ss -digits 3 $pin}
        regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late
        set offset [expr {($early + $late) / 2 - $mean}]
        puts [format "cts: %s on %s, %+.1f ps from the mean at ss" [get_full_name $pin] [$net getName] $offset]
        if {abs($offset) > $::env(CTS_MAX_SKEW)} {
            error "cts: [get_full_name $pin] lies [format %.1f $offset] ps from the mean"
        }
    }
    if {$clock_pins != 1} {
        error "cts: [$inst getName] has $clock_pins clock pins on free leaves of the core tree"
    }
}

# ==================================================================
# Timing repair
# ==================================================================

report_stage cts_built

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold_missed $::env(HOLD_MARGIN)

# Sizing for timing can leave a driver short of a slew limit.
repair_design
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage cts
report_cts -out_file $::env(REPORTS)/cts_tree.txt
puts "cts: mean arrival of clk [format %.1f [mean_clock_arrival clk ss]] ps at ss, [format %.1f [mean_clock_arrival clk ff]] ps at ff"
report_buffer_tree scan_en

write_db $::env(STAGE_OUT)
