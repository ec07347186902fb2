# clk_core
create_clock -name clk_core -period 869 [get_ports clk_core]
set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable
# Functional mode holds scan_en at 0. The layout flow sets ::scan_en_free to leave it
# open, so that hold repair also covers the shift paths between scan flops.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their arcs get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram_256x64 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# Every bank port is one register away from its pin, and the top joins two banks' registers
# or a bank and its own relay register over at most one wire. Of the 843 ps left after
# setup uncertainty, the top keeps 521 ps (60% of the period) for its clock-to-output, the
# repeated wire of up to 350 um along the column and the skew between the two trees. The
# bank keeps 348 ps between each pin and its register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set bank_inputs [get_ports {req_*_valid req_*_data* fill_* rsp_*_credit mem_credit base_* rst_core_n}]
set bank_outputs [get_ports {req_*_credit rsp_*_valid rsp_*_data* mem_valid mem_data* mem_wdata*}]
set_input_delay {*}$core -max 521 $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs
set_output_delay {*}$core -max 521 $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs

# scan ports
# Scan ports have no function here but are timed, at 20% of the period outside, so that
# the flow's timing of the open scan enable stays within reach.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 174 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 174 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
