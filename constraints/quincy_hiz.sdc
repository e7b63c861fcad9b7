# ------------------------------------------------------------------
# quincy_hiz.sdc  top constraints for modes func and shift
# ------------------------------------------------------------------
# Times in ps, capacitances in fF.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ==================================================================
# Clocks
# ==================================================================

# core clock
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 909
}
create_clock -name clk -period $core_period [get_ports clk]

# ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==================================================================
# Test mode
# ==================================================================

# Scan is off in functional operation, so the scan inputs of the flops
# and the clock gates' test enables stay out of the functional paths.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# ==================================================================
# Ports
# ==================================================================

# every port sees a chip buffer and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Ports without a budget of their own take 40% of their clock.
set core_outside [expr {round(0.40 * $core_period)}]
set ring_outside 4000

# ------------------------------------------------------------------
# rasterizer: query in, ready and result out
# ------------------------------------------------------------------
if {$mode eq "shift"} {
    set query_outside $core_outside
} else {
    set query_outside 410
}
set query_in  [get_ports -filter {direction == input}  query_*]
set query_out [get_ports -filter {direction == output} {query_* result_*}]
set_input_delay  {*}$core_edge -max $query_outside $query_in
set_input_delay  {*}$core_edge -min 0              $query_in
set_output_delay {*}$core_edge -max $query_outside $query_out
set_output_delay {*}$core_edge -min 0              $query_out

# ------------------------------------------------------------------
# backend: update in, ready out
# ------------------------------------------------------------------
if {$mode eq "shift"} {
    set update_outside $core_outside
} else {
    set update_outside 455
}
set update_in  [get_ports -filter {direction == input}  update_*]
set update_out [get_ports -filter {direction == output} update_*]
set_input_delay  {*}$core_edge -max $update_outside $update_in
set_input_delay  {*}$core_edge -min 0               $update_in
set_output_delay {*}$core_edge -max $update_outside $update_out
set_output_delay {*}$core_edge -min 0               $update_out

# ------------------------------------------------------------------
# configuration ring
# ------------------------------------------------------------------
set ring_in  [get_ports -filter {direction == input}  {ring_in_* ring_out_*}]
set ring_out [get_ports -filter {direction == output} {ring_in_* ring_out_*}]
set_input_delay  {*}$ring_edge -max $ring_outside $ring_in
set_input_delay  {*}$ring_edge -min 0             $ring_in
set_output_delay {*}$ring_edge -max $ring_outside $ring_out
set_output_delay {*}$ring_edge -min 0             $ring_out

# ------------------------------------------------------------------
# resets
# ------------------------------------------------------------------

# Both resets arrive with no phase to either clock and pass the top's
# two-flop synchronizers before any other logic reads them, so they get
# no port delay. Each is bounded to one core cycle from its port instead,
# which keeps the wire to the first stage short. A hold check against an
# edge the source does not follow has no meaning.
set reset_bound 909
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ==================================================================
# Scan
# ==================================================================

# Each chain shifts on one clock. The top's own chains come first, the
# last of them on ring_clk, then the chains of each slice in turn, the
# last of each on ring_clk. The counts are read off the netlist: the
# scan pins of a slice and the top's scan ports.
set slices [get_cells -hierarchical -filter {ref_name == hiz_slice}]
if {[llength $slices] == 0} {
    error "quincy_hiz.sdc: no hiz_slice instance"
}
set slice_chains 0
foreach pin [get_pins -of_objects [lindex $slices 0]] {
    if {[string match {scan_in\[*\]} [get_property $pin name]]} {
        incr slice_chains
    }
}
set chain_count [llength [get_ports scan_in*]]
set own_chains  [expr {$chain_count - [llength $slices] * $slice_chains}]
set ring_chains [list [expr {$own_chains - 1}]]
for {set slice 0} {$slice < [llength $slices]} {incr slice} {
    lappend ring_chains [expr {$own_chains + ($slice + 1) * $slice_chains - 1}]
}
set core_scan {}
set ring_scan {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_scan scan_in[$chain] scan_out[$chain]
    } else {
        lappend core_scan scan_in[$chain] scan_out[$chain]
    }
}

# In shift mode the chains take the 4.0 ns scan budget; in functional
# mode the chain outputs are held to 40% of their clock.
if {$mode eq "shift"} {
    set scan_outside 4000
} else {
    set scan_outside $core_outside
}
foreach {ports edge outside} [list $core_scan $core_edge $scan_outside $ring_scan $ring_edge $ring_outside] {
    set scan_in  [get_ports -filter {direction == input}  $ports]
    set scan_out [get_ports -filter {direction == output} $ports]
    set_input_delay  {*}$edge -max $outside $scan_in
    set_input_delay  {*}$edge -min 0        $scan_in
    set_output_delay {*}$edge -max $outside $scan_out
    set_output_delay {*}$edge -min 0        $scan_out
}

# With scan_en held low, no flop takes its scan input and no tester
# reads the chain outputs, so in functional mode the chain ports carry
# nothing that is sampled. Their setup is judged in shift mode, at the
# tester's 100 MHz; hold stays checked in both modes.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to   [get_ports scan_out*]
}

# scan enable, read by the flops and clock gates of both clocks
if {$mode eq "shift"} {
    set_input_delay {*}$core_edge -max 4000 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0    [get_ports scan_en]
    set_input_delay {*}$ring_edge -max 4000 [get_ports scan_en] -add_delay
    set_input_delay {*}$ring_edge -min 0    [get_ports scan_en] -add_delay
}
