source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
set_thread_count $thread_count

load_design $corners

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $results/route.guide
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}[hook_args detailed_route]

run_hook route
save_design

# The database is written ahead of extraction, which drops the router's patches.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
time_extracted $results/route.spef
# the port reference is taken on the extracted wires
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage route
