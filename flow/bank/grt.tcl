source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl

load_design $corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Signals stop at M6, the bank's top layer. M1 carries the rails and pin access only.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
run_hook repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing

run_hook grt
write_guides $results/route.guide
save_design
report_stage grt
