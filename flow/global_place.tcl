# ------------------------------------------------------------------
# global_place.tcl  port buffers, timed placement and design repair
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)

# Every port that switches gets its own buffer. buffer_ports passes over
# inputs under case analysis, so the scan enable gets its one by hand.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port

global_placement -timing_driven -routability_driven \
                 -density $::env(PLACE_DENSITY) \
                 {*}[placement_seed $::env(PLACE_SEED)]

# slew, capacitance and fanout, the scan enable's tree among them
estimate_parasitics -placement
repair_design

# new cells join the supply nets
global_connect

# The flow stops on any endpoint or port that the constraints leave
# untimed, and on any clock that reaches no register.
set reports $::env(REPORTS)
check_setup -verbose > $reports/placed_setup_check.txt
if {[file size $reports/placed_setup_check.txt] > 0} {
    error "global_place: constraints leave gaps, see $reports/placed_setup_check.txt"
}

report_design_area
write_db $::env(STAGE_OUT)
