source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
set_thread_count $thread_count

load_design $corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
run_hook finish
save_design
write_def $results/$design.def
write_verilog $results/$design.v
write_verilog -include_pwr_gnd $results/${design}_power.v
write_sdc $results/$design.sdc
drt::check_drc -output_file $reports/finish_drc.rpt

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
time_extracted $results/$design.spef
report_stage finish
