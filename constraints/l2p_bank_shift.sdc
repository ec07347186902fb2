# scan clock on clk_core
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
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

# scan ports
# scan_en has no case analysis here, so that its paths to the scan enable of every scan flop
# and the test enable of every clock gate are timed against the scan clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 1000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 1000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional ports
# The functional ports keep their budgets as shares of the scan period, so that capture
# paths stay timed while the chains shift.
set bank_inputs [get_ports {req_*_valid req_*_data* fill_* rsp_*_credit mem_credit base_* rst_core_n}]
set bank_outputs [get_ports {req_*_credit rsp_*_valid rsp_*_data* mem_valid mem_data* mem_wdata*}]
set_input_delay {*}$core -max 3000 $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs
set_output_delay {*}$core -max 3000 $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs
