source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/clock.tcl

load_design $corners
read_constraints

# tree
set detached [detach_macro_clocks]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    {*}[hook_args clock_tree_synthesis]
attach_macro_clocks $detached $cts_macro_buffer
detailed_placement

# Port budgets count from the mean clock arrival, which only the built tree gives.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
run_hook repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

report_clock_skew
run_hook cts
save_design
report_stage cts
