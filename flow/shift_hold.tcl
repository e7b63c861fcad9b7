# ------------------------------------------------------------------
# shift_hold.tcl  hold repair in scan shift mode
# ------------------------------------------------------------------
# In functional mode the scan enable is held at 0, so its own paths to
# the flops and clock gates and those of the chain ports get no hold
# check. This stage reads the shift mode's constraints and pads them.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_reports.tcl
source $::env(LAYOUT_HOOKS)

estimate_parasitics -placement
repair_hold_missed $::env(HOLD_MARGIN)

detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage shift_hold

write_db $::env(STAGE_OUT)
