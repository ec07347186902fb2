source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl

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

time_extracted $results/$design.spef
report_stage finish

# supply
# The drop is an estimate at the slow corner with the timer's default activity. The bank's
# straps on M6 are its pins, and the top feeds them.
check_power_grid -net VDD
check_power_grid -net VSS
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $reports/drop_$net.csv
}
