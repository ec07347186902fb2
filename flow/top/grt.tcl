source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
set_thread_count $thread_count

load_design $corners
set ::clock_tree_built 1
# The port budgets take their reference register from the clock arrivals as the
# constraints are read, so the wires are estimated first. Without them the register taken
# stood 45 ps after the mean arrival at FF, and hold repair put seven buffers on result
# outputs, which then missed setup by 44 ps (commit 8d5307e).
source $::platform/setRC.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints
source $::env(FLOW_DIR)/wire_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# Signals stop at M7. M8 and M9 carry power alone, and M1 only pin access and rails.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on global routes
# Long nets that timing repair had buffered still broke the slew limit after routing.
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length -slew_margin $grt_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
# The repair adds some ten thousand buffers along the columns, which the incremental
# route left overflowing, so the whole design is routed again.
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_repair.rpt -verbose
estimate_parasitics -global_routing

run_hook grt
write_guides $results/route.guide
save_design
report_stage grt
