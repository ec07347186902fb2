# scan clock on both clock ports
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_mem -period 5000 [get_ports clk_mem]
set_clock_uncertainty -setup 26 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file views are typical only, so their arcs get twice the derate
# of the cells. The banks have views at every corner and keep the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set mem [at_mean_arrival clk_mem]

# scan ports
# Chains 0 to 94 shift on clk_core and chain 95 on clk_mem, with 20% of the
# scan period outside. scan_en has no case analysis here, so that its paths to the scan
# enable of every scan flop, the test enable of every clock gate and the banks' scan_en
# pins are timed against the scan clock.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
set mem_scan_in {}
set mem_scan_out {}
for {set chain 0} {$chain < 96} {incr chain} {
    if {$chain < 95} {
        lappend core_scan_in [get_ports scan_in\[$chain\]]
        lappend core_scan_out [get_ports scan_out\[$chain\]]
    } else {
        lappend mem_scan_in [get_ports scan_in\[$chain\]]
        lappend mem_scan_out [get_ports scan_out\[$chain\]]
    }
}
set_input_delay {*}$core -max 1000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 1000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$mem -max 1000 $mem_scan_in
set_input_delay {*}$mem -min 0 $mem_scan_in
set_output_delay {*}$mem -max 1000 $mem_scan_out
set_output_delay {*}$mem -min 0 $mem_scan_out

# functional ports
# The paths from these ports to the data pins of scan flops are still timed here, so the
# ports keep the share of the period that they have in functional mode.
set_input_delay {*}$core -max 2250 [get_ports {req_valid req_data* rsp_ready}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data* rsp_ready}]
set_output_delay {*}$core -max 2250 [get_ports {req_ready rsp_valid rsp_data*}]
set_output_delay {*}$core -min 0 [get_ports {req_ready rsp_valid rsp_data*}]
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp* m_axi_arready m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready m_axi_arvalid m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set_input_delay {*}$mem -max 2000 $axi_inputs
set_input_delay {*}$mem -min 0 $axi_inputs
set_output_delay {*}$mem -max 2000 $axi_outputs
set_output_delay {*}$mem -min 0 $axi_outputs

# resets
# rst_core_n and rst_mem_n are asynchronous and reach only the clear pins of their own
# reset synchronizers. Each is bounded to one period and its hold check is cut, because
# its release has no phase relation to the clock that it meets.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports rst_mem_n]

# clock domain crossings
# The scan clock reaches both ports from one tester pin, but the crossings keep their
# functional structure and bound. Each ends at the first stage of a two-flop synchronizer
# and is bounded to one period, with hold cut.
set sync_inputs [get_pins -of_objects [get_cells *stage1*] -filter "lib_pin_name == D"]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_mem] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_mem] -to $sync_inputs
