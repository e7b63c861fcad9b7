# ------------------------------------------------------------------
# revb_edit.tcl  second revision edits on the routed slice
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_reports.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# timing of the frozen layout, from its own extraction
foreach corner {ss ff} {
    read_spef -corner $corner $::env(REVB_FROZEN_SPEF)
}
report_stage revb_frozen

# ==================================================================
# Queries
# ==================================================================

# Database names escape the brackets of bus bits; queries match the
# plain form.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

# The first driver behind a net that is not a repeater.
proc logic_driver {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The net nearest the logic behind a net, through repeaters, that has
# the same polarity.
proc logic_net {net} {
    set best     $net
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return $best
        }
        if {[is_inverter [$driver getInst]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {!$inverted} {
            set best $net
        }
    }
}

# registers and macros by name
set lane_request   {}
set update_request {}
set write_enable   {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^lane\[(\d+)\]\.u_lane\.bank_req\[(\d+)\]\$} $name -> lane bank]} {
        dict set lane_request $lane $bank $inst
    } elseif {[regexp {^u_update\.bank_req\[(\d+)\]\$} $name -> bank]} {
        dict set update_request $bank $inst
    } elseif {[regexp {^u_update\.head_wait\[} $name]} {
        error "revb_edit: $name exists already; the input is not the frozen layout"
    } elseif {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {^bank\[(\d+)\]\.} $name -> bank]} {
        dict set write_enable $bank [logic_net [[$inst findITerm we_in] getNet]]
    }
}

set banks [lsort -integer [dict keys $update_request]]
set lanes [lsort -integer [dict keys $lane_request]]
if {[llength $banks] != 8 || [llength [dict keys $write_enable]] != 8 || [llength $lanes] == 0} {
    error "revb_edit: found [llength $banks] update requests, [llength [dict keys $write_enable]] bank write enables, [llength $lanes] lanes"
}
foreach lane $lanes {
    if {[llength [dict keys [dict get $lane_request $lane]]] != 8} {
        error "revb_edit: lane $lane has [llength [dict keys [dict get $lane_request $lane]]] bank requests"
    }
}
puts "revb_edit: [llength $lanes] lanes, 8 banks"

# The clock leaf of the update's requests, which must run in every
# cycle: no clock gate may stand between it and the clock port.
set leaf [[[dict get $update_request 0] findITerm CLK] getNet]
foreach bank $banks {
    if {[[[dict get $update_request $bank] findITerm CLK] getNet] ne $leaf} {
        error "revb_edit: the update's requests sit on more than one clock leaf"
    }
}
set net $leaf
while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
        error "revb_edit: [plain [[$driver getInst] getName]] ($master) stands above the leaf [plain [$leaf getName]]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
}
if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $::env(CLOCK_PORT)] < 0} {
    error "revb_edit: the leaf [plain [$leaf getName]] does not lead to $::env(CLOCK_PORT)"
}
puts "revb_edit: new flops on clock leaf [plain [$leaf getName]], buffers only up to $::env(CLOCK_PORT)"

# ==================================================================
# Incremental routing from here
# ==================================================================

remove_fillers
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# the frozen layout on the same estimates as the edited one below
estimate_parasitics -global_routing
report_stage revb_frozen_global_route

# place and status of every cell before the edits
set before_place  [dict create]
set before_master [dict create]
foreach inst [$block getInsts] {
    dict set before_place  $inst [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    dict set before_master $inst [[$inst getMaster] getName]
}

set added   {}
set created [dict create]
set touched [dict create]

proc add_cell {master name} {
    global db block added
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "revb_edit: cannot create $name ($master)"
    }
    lappend added $cell
    return $cell
}

proc add_net {name} {
    global block created
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "revb_edit: cannot create net $name"
    }
    dict set created $net 1
    return $net
}

# connect pin of a cell to a net, noting the net as touched
proc join_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [$iterm getNet] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net 1
}

proc move_iterm {iterm net} {
    global touched
    dict set touched [$iterm getNet] 1
    $iterm disconnect
    $iterm connect $net
    dict set touched $net 1
}

# ==================================================================
# Head wait counter
# ==================================================================

# Three scan flops count the cycles in which the head requests its bank
# without a grant: wait advances while any request is up and no bank
# writes, and clears otherwise or in reset. The grant of the update is
# the write enable of its bank.
set wait_flops {}
set wait_masters {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L}
for {set bit 0} {$bit < 3} {incr bit} {
    set flop [add_cell [lindex $wait_masters $bit] "u_update.head_wait\\\[$bit\\\]\$_SDFF_PP0_"]
    set wait_n($bit) [add_net "u_update.head_wait_n\\\[$bit\\\]"]
    join_pin $flop QN  $wait_n($bit)
    join_pin $flop CLK $leaf
    lappend wait_flops $flop
}

proc request_n {bank} {
    global update_request
    return [[[dict get $update_request $bank] findITerm QN] getNet]
}

# idle: no request bit up in either half of the banks
set idle_low  [add_net u_update.revb_idle_low]
set idle_high [add_net u_update.revb_idle_high]
set cell [add_cell AND4x1_ASAP7_75t_L u_update.revb_idle_low_and]
foreach pin {A B C D} bank {0 1 2 3} { join_pin $cell $pin [request_n $bank] }
join_pin $cell Y $idle_low
set cell [add_cell AND4x1_ASAP7_75t_L u_update.revb_idle_high_and]
foreach pin {A B C D} bank {4 5 6 7} { join_pin $cell $pin [request_n $bank] }
join_pin $cell Y $idle_high

# grant: a write enable of either half
set grant_low  [add_net u_update.revb_grant_low]
set grant_high [add_net u_update.revb_grant_high]
set cell [add_cell OR4x1_ASAP7_75t_L u_update.revb_grant_low_or]
foreach pin {A B C D} bank {0 1 2 3} { join_pin $cell $pin [dict get $write_enable $bank] }
join_pin $cell Y $grant_low
set cell [add_cell OR4x1_ASAP7_75t_L u_update.revb_grant_high_or]
foreach pin {A B C D} bank {4 5 6 7} { join_pin $cell $pin [dict get $write_enable $bank] }
join_pin $cell Y $grant_high

# waiting = any request and no grant
set waiting [add_net u_update.revb_waiting]
set cell [add_cell AOI211x1_ASAP7_75t_L u_update.revb_waiting_aoi]
join_pin $cell A1 $idle_low
join_pin $cell A2 $idle_high
join_pin $cell B  $grant_low
join_pin $cell C  $grant_high
join_pin $cell Y  $waiting

# count: bit 0 toggles, bit 1 toggles on bit 0, bit 2 on the carry of both
set toggle_1 [add_net u_update.revb_wait_toggle_1]
set carry    [add_net u_update.revb_wait_carry]
set toggle_2 [add_net u_update.revb_wait_toggle_2]
set cell [add_cell XOR2x1_ASAP7_75t_L u_update.revb_wait_toggle_1_xor]
join_pin $cell A $wait_n(0)
join_pin $cell B $wait_n(1)
join_pin $cell Y $toggle_1
set cell [add_cell NOR2x1_ASAP7_75t_L u_update.revb_wait_carry_nor]
join_pin $cell A $wait_n(0)
join_pin $cell B $wait_n(1)
join_pin $cell Y $carry
set cell [add_cell XNOR2x1_ASAP7_75t_L u_update.revb_wait_toggle_2_xnor]
join_pin $cell A $wait_n(2)
join_pin $cell B $carry
join_pin $cell Y $toggle_2

# The synchronous reset comes from the reset port's buffer tree, from
# the net of the same polarity nearest the update's requests.
proc tree_nets {net inverted} {
    set nets [list [list $net $inverted]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
            set out [[output_iterm $inst] getNet]
            lappend nets {*}[tree_nets $out [expr {[is_inverter $inst] ? !$inverted : $inverted}]]
        }
    }
    return $nets
}
lassign [[dict get $update_request 0] getLocation] anchor_x anchor_y
set reset ""
set reset_distance 0
foreach item [tree_nets [[$block findBTerm rst_n] getNet] 0] {
    lassign $item net inverted
    if {$inverted} {
        continue
    }
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$reset eq "" || $distance < $reset_distance} {
            set reset $net
            set reset_distance $distance
        }
    }
}
puts "revb_edit: reset from net [plain [$reset getName]]"

foreach bit {0 1 2} term [list $wait_n(0) $toggle_1 $toggle_2] {
    set next [add_net "u_update.revb_wait_next\\\[$bit\\\]"]
    set cell [add_cell AND3x1_ASAP7_75t_L "u_update.revb_wait_next_and\\\[$bit\\\]"]
    join_pin $cell A $reset
    join_pin $cell B $waiting
    join_pin $cell C $term
    join_pin $cell Y $next
    join_pin [lindex $wait_flops $bit] D $next
}

# ==================================================================
# Lane request masks
# ==================================================================

# Each lane's request flop feeds its own hold path (the flop's data
# gate), the next flop's scan input and the crossbar. Only the crossbar
# takes the masked request, req & ~(update_req & aged). Loads are found
# through the repeaters behind the flop and sorted as kept (hold path,
# scan, ports) or crossbar; a repeater whose loads are all crossbar
# moves as a whole.
proc load_kind {iterm flop data_gate} {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
        return [net_kind [[output_iterm $inst] getNet] $flop $data_gate]
    }
    if {$inst eq $data_gate} {
        return keep
    }
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return keep
    }
    if {[regexp {^lane\[} [plain [$inst getName]]]} {
        error "revb_edit: [plain [$flop getName]] feeds [plain [$inst getName]] of its lane outside its hold path"
    }
    return crossbar
}

proc net_kind {net flop data_gate} {
    set kinds {}
    if {[llength [$net getBTerms]] > 0} {
        lappend kinds keep
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend kinds [load_kind $iterm $flop $data_gate]
        }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] == 1} {
        return [lindex $kinds 0]
    }
    if {$kinds eq {}} {
        return keep
    }
    return mixed
}

# crossbar loads of a net, by polarity: {iterm inverted} pairs to move
proc crossbar_loads {net inverted flop data_gate} {
    set moves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set kind [load_kind $iterm $flop $data_gate]
        if {$kind eq "crossbar"} {
            lappend moves [list $iterm $inverted]
        } elseif {$kind eq "mixed"} {
            set inst [$iterm getInst]
            lappend moves {*}[crossbar_loads [[output_iterm $inst] getNet] \
                [expr {[is_inverter $inst] ? !$inverted : $inverted}] $flop $data_gate]
        }
    }
    return $moves
}

# nets of true polarity that stay with the flop
proc kept_true {net inverted flop data_gate} {
    set nets {}
    if {!$inverted} {
        lappend nets $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst] && [load_kind $iterm $flop $data_gate] ne "crossbar"} {
            lappend nets {*}[kept_true [[output_iterm $inst] getNet] \
                [expr {[is_inverter $inst] ? !$inverted : $inverted}] $flop $data_gate]
        }
    }
    return $nets
}

# One gate a request and polarity, so that the update's request, which
# leaves its flop later than the lanes' do, passes a single gate:
#   ~masked = ~(req & ~(update_req & aged)) = ~((~update_req | ~aged) & req)
#    masked =   (~update_req | ~aged) & req
set mask_count 0
set mask_cells {}
foreach lane $lanes {
    foreach bank $banks {
        set flop      [dict get $lane_request $lane $bank]
        set data_gate [[logic_driver [[$flop findITerm D] getNet]] getInst]
        set raw_n     [[$flop findITerm QN] getNet]
        set moves     [crossbar_loads $raw_n 1 $flop $data_gate]
        if {$moves eq {}} {
            error "revb_edit: [plain [$flop getName]] reaches no crossbar logic"
        }

        # the request in true polarity, from a kept inverter or a new one
        set raw [lindex [kept_true $raw_n 1 $flop $data_gate] 0]
        if {$raw eq ""} {
            set raw  [add_net "u_xbar.revb_lane_request_${lane}_${bank}"]
            set cell [add_cell INVx1_ASAP7_75t_L "u_xbar.revb_lane_request_inv_${lane}_${bank}"]
            join_pin $cell A $raw_n
            join_pin $cell Y $raw
        }

        foreach {inverted master suffix} {1 OAI21x1_ASAP7_75t_L n 0 OA21x2_ASAP7_75t_L p} {
            set group [lmap move $moves {expr {[lindex $move 1] == $inverted ? [lindex $move 0] : [continue]}}]
            if {$group eq {}} {
                continue
            }
            set masked [add_net  "u_xbar.revb_lane_masked_${suffix}_${lane}_${bank}"]
            set cell   [add_cell $master "u_xbar.revb_lane_mask_${suffix}_${lane}_${bank}"]
            join_pin $cell A1 [request_n $bank]
            join_pin $cell A2 $wait_n(2)
            join_pin $cell B  $raw
            join_pin $cell Y  $masked
            foreach iterm $group {
                move_iterm $iterm $masked
            }
            lappend mask_cells $cell
            incr mask_count
        }
    }
}
puts "revb_edit: $mask_count mask gates on [expr {[llength $lanes] * 8}] lane requests"

# ==================================================================
# First places
# ==================================================================

# Each new cell starts at the mean place of the cells that it connects
# to, over small nets only; three rounds let the new cells settle
# among each other.
proc first_places {cells rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach cell $cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $cell} {
                        continue
                    }
                    lassign [[$other getInst] getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count > 0} {
                $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            }
        }
    }
}

lassign [[dict get $update_request 0] getLocation] start_x start_y
foreach cell $added {
    $cell setLocation $start_x $start_y
}
first_places $added 3

# The aged bit reaches every mask gate through buffers, each taking a
# stretch of the gates from west to east.
set aged_group 12
set aged_loads [lsort -integer -index 1 [lmap cell $mask_cells {list $cell [lindex [$cell getLocation] 0]}]]
set group_count [expr {([llength $aged_loads] + $aged_group - 1) / $aged_group}]
for {set group 0} {$group < $group_count} {incr group} {
    set from [expr {$group * [llength $aged_loads] / $group_count}]
    set to   [expr {($group + 1) * [llength $aged_loads] / $group_count - 1}]
    set net  [add_net  "u_xbar.revb_aged_$group"]
    set cell [add_cell BUFx4_ASAP7_75t_L "u_xbar.revb_aged_buffer_$group"]
    join_pin $cell A $wait_n(2)
    join_pin $cell Y $net
    set sum_x 0
    set sum_y 0
    foreach item [lrange $aged_loads $from $to] {
        set load [lindex $item 0]
        join_pin $load A2 $net
        lassign [$load getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {$to - $from + 1}]
    $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
puts "revb_edit: aged bit to $mask_count mask gates through $group_count buffers"
first_places $added 2

foreach cell $added {
    $cell setPlacementStatus PLACED
}

# ==================================================================
# Scan
# ==================================================================

# The chain of a flop, traced from each scan input through repeaters.
proc scan_next {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set next [scan_next [[output_iterm $inst] getNet]]
            if {$next ne ""} {
                return $next
            }
        } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return $bterm
        }
    }
    return ""
}

set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {1} {
        set next [scan_next $net]
        if {$next eq ""} {
            error "revb_edit: chain $chain is lost after $length flops"
        }
        if {[string match *dbBTerm* $next]} {
            break
        }
        set inst [$next getInst]
        dict set chain_of $inst $chain
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    dict set chain_length $chain $length
}
foreach chain [lsort -integer [dict keys $chain_length]] {
    puts "revb_edit: chain $chain, [dict get $chain_length $chain] flops"
}

# The new flops go in after the nearest flop on the same leaf whose
# chain has room, so the chain keeps its clock, and before the flop
# that followed it.
set sum_x 0
set sum_y 0
foreach flop $wait_flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / 3}]
set centre_y [expr {$sum_y / 3}]
set after ""
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $chain_of $inst] || [string match $::env(SCAN_SYNC_FIRST) [plain [$inst getName]]]} {
        continue
    }
    if {[dict get $chain_length [dict get $chain_of $inst]] + 3 > $::env(CHECK_CHAIN_MAX)} {
        continue
    }
    if {[string match *dbBTerm* [scan_next [[$inst findITerm QN] getNet]]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$after eq "" || $distance < $after_distance} {
        set after $inst
        set after_distance $distance
    }
}
if {$after eq ""} {
    error "revb_edit: no chain with room on leaf [plain [$leaf getName]]"
}
set chain [dict get $chain_of $after]

set follower [scan_next [[$after findITerm QN] getNet]]
set shift_in [$follower getNet]
set scan_enable [[$after findITerm SE] getNet]
foreach flop $wait_flops {
    join_pin $flop SI $shift_in
    join_pin $flop SE $scan_enable
    set shift_in [[$flop findITerm QN] getNet]
}
move_iterm $follower $shift_in
dict set chain_length $chain [expr {[dict get $chain_length $chain] + 3}]
puts "revb_edit: head_wait\[0:2\] in chain $chain after [plain [$after getName]], before [plain [[$follower getInst] getName]], [dict get $chain_length $chain] flops"

# ==================================================================
# Legal places
# ==================================================================

# Every cell of the frozen layout is locked while cells are added or
# placed, so only the new cells move.
proc lock_frozen {} {
    global before_place
    foreach inst [dict keys $before_place] {
        $inst setPlacementStatus LOCKED
    }
}

proc unlock_frozen {} {
    global before_place
    foreach inst [dict keys $before_place] {
        $inst setPlacementStatus [lindex [dict get $before_place $inst] 3]
    }
}

proc place_new_cells {} {
    global block before_place
    lock_frozen
    detailed_placement
    unlock_frozen
    check_placement

    set moved 0
    foreach inst [dict keys $before_place] {
        lassign [dict get $before_place $inst] x y orient
        lassign [$inst getLocation] now_x now_y
        if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
            incr moved
        }
    }
    puts "revb_edit: [expr {[llength [$block getInsts]] - [dict size $before_place]}] cells added, $moved cells of the frozen layout moved"
}
place_new_cells

# ==================================================================
# Routes of the touched nets
# ==================================================================

foreach cell $added {
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [$iterm getNet] 1
        }
    }
}
set rerouted 0
foreach net [dict keys $touched] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "revb_edit: $rerouted nets to route again"

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS)/revb_global_route_congestion.rpt

estimate_parasitics -global_routing
report_stage revb_edit_global_route

# ==================================================================
# Repair of the edits
# ==================================================================

# Setup and hold are repaired to the flow's margins on the new logic
# alone: every cell and net of the frozen layout is held and locked, so
# the clock tree stays as it is, and the new flops are held too, so that
# no register is copied or resized.
foreach inst [concat [dict keys $before_place] $wait_flops] {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {![dict exists $created $net]} {
        $net setDoNotTouch 1
    }
}

global_route -start_incremental
lock_frozen
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unlock_frozen
place_new_cells
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS)/revb_repair_congestion.rpt

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

set resized 0
foreach inst [dict keys $before_master] {
    if {[[$inst getMaster] getName] ne [dict get $before_master $inst]} {
        incr resized
    }
}
puts "revb_edit: $resized cells of the frozen layout resized"

estimate_parasitics -global_routing
report_stage revb_global_route

write_db $::env(STAGE_OUT)
