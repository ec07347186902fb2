source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/scan.tcl
set_thread_count $thread_count

load_design $corners
read_constraints

scan_swap $scan_swap $scan_skip $scan_enable_port

run_hook scan
save_design
report_stage scan
