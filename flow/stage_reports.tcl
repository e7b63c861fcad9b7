# ------------------------------------------------------------------
# stage_reports.tcl  timing, clock and size figures of a stage
# ------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one, the clocks, limits
# and size, printed to the log and written as REPORTS/STAGE_*.txt.
proc report_stage {stage} {
    set reports $::env(REPORTS)

    # worst slacks over both corners, then each corner's own
    puts "$stage: worst setup and hold"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    foreach {side corner} {max ss min ff min ss} {
        puts "$stage: worst $side at $corner"
        report_checks -path_delay $side -corner $corner -group_path_count 1 -format slack_only -digits 1
    }

    report_checks -path_delay max -corner ss -group_path_count 40 -format end -digits 1 > $reports/${stage}_setup_ends.txt
    report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup_paths.txt
    report_checks -path_delay min -corner ff -group_path_count 40 -format end -digits 1 > $reports/${stage}_hold_ends.txt
    report_checks -path_delay min -corner ff -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    puts "$stage: [llength [split [string trim [read_file $reports/${stage}_electrical.txt]] \n]] lines of slew, capacitance and fanout misses"

    foreach corner {ss ff} {
        puts "$stage: clocks at $corner"
        report_clock_skew -corner $corner -digits 1
        report_clock_latency -corner $corner -digits 1
    }

    # cells without fill, taps and macros
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
            incr cells
        }
    }
    puts "$stage: $cells cells"
    report_design_area
}

proc read_file {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

# Buffers and inverters, levels and the largest fanout of the tree behind
# a port; the port's net is counted too.
proc report_buffer_tree {port_name} {
    set block [ord::get_db_block]
    set nets  [list [[$block findBTerm $port_name] getNet]]
    set level 0
    set buffers 0
    set widest 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set nets $next
        incr level
    }
    puts "$port_name: $buffers buffers in $level levels, at most $widest loads on a net"
}
