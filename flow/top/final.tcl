# ------------------------------------------------------------------
# final.tcl  fillers, supplies and the top's final views
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

set block   [ord::get_db_block]
set reports $::env(REPORTS)

# ==================================================================
# Fill and supplies
# ==================================================================

# The spine's rows hold about 3% of cells, so filling every site would
# take over five million fillers. Gaps of up to FILL_GAP sites are
# filled, which the gate pitch rule needs, and each group of cells that
# this joins shares one n-well. A group without a tap gets one at its
# east end, so that every n-well is tied. Wider gaps stay empty.
proc place_physical {master row x name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus PLACED
}

proc fill_narrow_gaps {max_sites tap} {
    set block [ord::get_db_block]
    set rows  {}
    foreach row [$block getRows] {
        dict set rows [lindex [$row getOrigin] 1] $row
    }
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [$inst getLocation] x y
        if {[dict exists $rows $y]} {
            dict lappend cells $y [list $x [expr {$x + [$master getWidth]}] [$master getName]]
        }
    }
    set tap_w   [[[ord::get_db] findMaster $tap] getWidth]
    set fillers 0
    set taps    0
    dict for {y row} $rows {
        set site_w [[$row getSite] getWidth]
        set box    [$row getBBox]
        set edge   [$box xMin]
        set left   $tap
        set group  0
        set tapped 0
        set placed [expr {[dict exists $cells $y] ? [lsort -integer -index 0 [dict get $cells $y]] : {}}]
        foreach cell [concat $placed [list [list [$box xMax] [$box xMax] {}]]] {
            lassign $cell x0 x1 name
            set sites [expr {($x0 - $edge) / $site_w}]

            # a group ends here: tie its n-well
            if {$sites > $max_sites && $group && !$tapped} {
                place_physical $tap $row $edge "PHYSICAL_TAP_$taps"
                incr taps
                set edge  [expr {$edge + $tap_w}]
                set sites [expr {($x0 - $edge) / $site_w}]
                set left  $tap
                set tapped 1
            }
            if {$sites > $max_sites} {
                set group  0
                set tapped 0
            }

            # narrow gap
            if {$sites > 0 && $sites <= $max_sites} {
                regexp {_(L|R|SL)$} $left -> vt
                for {set site 0} {$site < $sites} {incr site [expr {$sites - $site >= 2 ? 2 : 1}]} {
                    set filler [expr {$sites - $site >= 2 ? "FILLER_ASAP7_75t_$vt" : "FILLERxp5_ASAP7_75t_$vt"}]
                    place_physical $filler $row [expr {$edge + $site * $site_w}] "FILLER_$fillers"
                    incr fillers
                }
            }

            if {$name ne ""} {
                set group 1
                if {$name eq $tap} {
                    set tapped 1
                }
            }
            if {$x1 > $edge} {
                set edge $x1
                set left $name
            }
        }
    }
    puts "final: $fillers fillers in gaps of up to $max_sites sites, $taps taps for groups without one"
}
fill_narrow_gaps $::env(FILL_GAP) $::env(TAP_CELL)
check_placement -verbose

# Every cell that the tree, the repairs and the fill added joins the
# supplies here.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ==================================================================
# Views
# ==================================================================

write_db      $::env(STAGE_OUT)
write_def     $::env(FINAL_DEF)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(FINAL_NETLIST)

# ==================================================================
# Reports
# ==================================================================

# The router's count on the final layout, then timing at both corners
# on the extraction of the routed wires (ROUTED_SPEF, read by
# load.tcl), which fill and the supplies' connections leave as they
# are.
route_check $reports/top_final_drc.rpt

stage_reports $reports final

# The top's own cells, without taps and fillers, and those in SLVT.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "final: %d cells of the top's own, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
