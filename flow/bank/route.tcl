source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl

load_design $corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $results/route.guide
detailed_route -output_drc $reports/route_drc_first.rpt -verbose 1 {*}[hook_args detailed_route]

# Setup and hold on the routed clock tree read worse than on global routes, setup mostly on
# the fill_data port paths and hold on the scan inputs, so both are repaired again on
# extracted wires and the touched nets are routed once more. Hold repair keeps the setup
# margin, since hold buffers on a shared driver had taken up to 47 ps from setup paths.
time_extracted $results/route_first.spef
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}[hook_args detailed_route]

run_hook route
save_design

# The database is written ahead of extraction, which drops the router's patches.
time_extracted $results/route.spef
report_stage route
