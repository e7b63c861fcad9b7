# ------------------------------------------------------------------
# cts.tcl  top clock trees and timing repair at SS and FF
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]

# ==================================================================
# Port registers
# ==================================================================

# The port registers stand where the port regions put them, 100 um in
# from each edge, which gives their inputs the wire that hold needs.
# They are held there while the tree and the repairs place cells.
set port_inputs  [get_ports -filter {direction == input}  {query_* update_*}]
set port_outputs [get_ports -filter {direction == output} {query_* result_* update_*}]
set port_registers {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only] \
                    [get_fanin -to $port_outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    dict set port_registers [$inst getName] $inst
}
foreach inst [dict values $port_registers] {
    $inst setPlacementStatus FIRM
}
puts "cts: [dict size $port_registers] port registers held in place"

# ==================================================================
# Clock trees
# ==================================================================

# Both trees are built of LVT buffers. The slices' clock pins are sinks
# whose insertion delay comes from their timing views, so the top's
# registers are clocked as late as the slices' own registers.
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    {*}[tree_skew_bound $::env(CTS_MAX_SKEW)]

# From here the clocks are propagated, and the constraints are read
# again so that the port delays count from the mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

set reports $::env(REPORTS)
report_clock_skew
report_clock_skew -hold
report_clock_latency -include_internal_latency > $reports/top_cts_latency.txt

# ==================================================================
# Repair
# ==================================================================

# slew, load and fanout, the scan enable tree included, with no SLVT
# cell (DESIGN_REPAIR_DONT_USE), as at global placement
set_dont_use $::env(DESIGN_REPAIR_DONT_USE)
repair_design_case_ports
unset_dont_use $::env(DESIGN_REPAIR_DONT_USE)
set_dont_use $::env(DONT_USE_CELLS)

# Setup first, then hold at both corners with a margin for the wires to
# come.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Every port input needs hold delay: its data counts from the register
# nearest the mean clock arrival, early, and is caught at its own
# register, late, so the derates on the whole tree stand between them.
# The kit's hold buffers give that delay in a fraction of the cells
# that plain buffers take, so they are allowed for this repair alone.
# Only the ends under the margin are padded.
unset_dont_use $::env(HOLD_CELLS)
repair_hold_missed $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)

# Every port that switches meets a buffer first (buffer_bare_ports,
# load.tcl).
buffer_bare_ports $::env(PORT_BUFFER) cts

detailed_placement
check_placement -verbose

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement

stage_reports $reports cts

# scan enable tree: buffers, depth and loads
proc buffer_tree {net depth} {
    set tree [list 0 $depth 0]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set output [[$iterm getInst] findITerm Y]
        if {[string match {BUF*} [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lassign [buffer_tree [$output getNet] [expr {$depth + 1}]] buffers levels loads
            set tree [list [expr {[lindex $tree 0] + $buffers + 1}] [expr {max([lindex $tree 1], $levels)}] \
                [expr {[lindex $tree 2] + $loads}]]
        } else {
            lset tree 2 [expr {[lindex $tree 2] + 1}]
        }
    }
    return $tree
}
lassign [buffer_tree [[$block findBTerm scan_en] getNet] 0] buffers levels loads
puts "cts: scan_en tree of $buffers buffers in $levels levels, $loads loads"

write_db $::env(STAGE_OUT)
