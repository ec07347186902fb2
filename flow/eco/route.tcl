source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(ECO_DIR)/common.tcl

load_design $corners

# cells that the replace and repair stages changed
route_changed [read_touched {replace repair}]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
# The extraction is kept under the stage's own name for the final stage, since that stage
# writes the level's SPEF again and would otherwise read its own output when it runs again.
write_routed
file copy -force $results/$design.spef $results/route.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage route
