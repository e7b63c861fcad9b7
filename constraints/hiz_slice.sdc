# ------------------------------------------------------------------
# hiz_slice.sdc  slice constraints for modes func and shift
# ------------------------------------------------------------------
# Times are in ps and capacitances in fF, the units of the kit's libraries.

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

# The SRAM macros have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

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

# every port sees the top's port buffer and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# The top registers every port and spends 66% of the core cycle, 600 ps
# at 909 ps, on its register and the spine wire. The slice keeps the
# other 309 ps, or 284 ps after the uncertainty, on each side.
set core_outside [expr {round(0.66 * $core_period)}]

# The top's last reset stage stands beside each slice, so its wire is
# short and the slice keeps 60% of the cycle for its reset tree.
set reset_outside [expr {round(0.40 * $core_period)}]

# The ring and the scan chains run at 100 MHz and leave the top's ring
# budget of 4.0 ns outside the slice.
set slow_outside 4000

# rasterizer query and result
set query_in   [get_ports -filter {direction == input}  query_*]
set query_out  [get_ports -filter {direction == output} {query_* result_*}]
set_input_delay  {*}$core_edge -max $core_outside $query_in
set_input_delay  {*}$core_edge -min 0             $query_in
set_output_delay {*}$core_edge -max $core_outside $query_out
set_output_delay {*}$core_edge -min 0             $query_out

# backend update
set update_in  [get_ports -filter {direction == input}  update_*]
set update_out [get_ports -filter {direction == output} update_*]
set_input_delay  {*}$core_edge -max $core_outside $update_in
set_input_delay  {*}$core_edge -min 0             $update_in
set_output_delay {*}$core_edge -max $core_outside $update_out
set_output_delay {*}$core_edge -min 0             $update_out

# core reset
set_input_delay  {*}$core_edge -max $reset_outside [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0              [get_ports rst_n]

# configuration ring
set ring_in  [get_ports -filter {direction == input}  {ring_in_* ring_out_* ring_rst_n}]
set ring_out [get_ports -filter {direction == output} {ring_in_* ring_out_*}]
set_input_delay  {*}$ring_edge -max $slow_outside $ring_in
set_input_delay  {*}$ring_edge -min 0             $ring_in
set_output_delay {*}$ring_edge -max $slow_outside $ring_out
set_output_delay {*}$ring_edge -min 0             $ring_out

# ==================================================================
# Scan
# ==================================================================

# The last chain shifts on ring_clk and all others on clk.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in  {}
set core_scan_out {}
foreach port [get_ports scan_in*] {
    if {[regexp {\[(\d+)\]} [get_full_name $port] -> chain] && $chain == $ring_chain} {
        set ring_scan_in $port
    } else {
        lappend core_scan_in $port
    }
}
foreach port [get_ports scan_out*] {
    if {[regexp {\[(\d+)\]} [get_full_name $port] -> chain] && $chain == $ring_chain} {
        set ring_scan_out $port
    } else {
        lappend core_scan_out $port
    }
}

# In shift mode the chains and the enable take the 4.0 ns budget. In
# functional mode the chain outputs are held to the core budget.
if {$mode eq "shift"} {
    set scan_outside $slow_outside
} else {
    set scan_outside $core_outside
}
set_input_delay  {*}$core_edge -max $scan_outside  $core_scan_in
set_input_delay  {*}$core_edge -min 0              $core_scan_in
set_output_delay {*}$core_edge -max $scan_outside  $core_scan_out
set_output_delay {*}$core_edge -min 0              $core_scan_out
set_input_delay  {*}$ring_edge -max $slow_outside  $ring_scan_in
set_input_delay  {*}$ring_edge -min 0              $ring_scan_in
set_output_delay {*}$ring_edge -max $slow_outside  $ring_scan_out
set_output_delay {*}$ring_edge -min 0              $ring_scan_out

# scan enable, read by the flops and clock gates of both clocks
if {$mode eq "shift"} {
    set_input_delay {*}$core_edge -max $slow_outside [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0             [get_ports scan_en]
    set_input_delay {*}$ring_edge -max $slow_outside [get_ports scan_en] -add_delay
    set_input_delay {*}$ring_edge -min 0             [get_ports scan_en] -add_delay
}

# ==================================================================
# Clock crossings
# ==================================================================

# The ring node's four-phase handshake carries every transfer between
# clk and ring_clk over two-flop synchronizers, and the packet it moves
# is held until the far side has taken it. Each crossing is bounded to
# one core cycle, so the data settles before the request or acknowledge
# that follows it has passed its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The two clocks have no fixed phase, so a hold check across the
# handshake has no meaning. The synchronizers take what arrives.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
