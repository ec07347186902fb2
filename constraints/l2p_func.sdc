# clk_core
create_clock -name clk_core -period 869 [get_ports clk_core]
set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_mem
create_clock -name clk_mem -period 1250 [get_ports clk_mem]
set_clock_uncertainty -setup 26 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable
# Functional mode holds scan_en at 0. The layout flow sets ::scan_en_free to leave it
# open, so that hold repair also covers the shift paths between scan flops.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The flow cuts the setup of the open scan_en against clk_core, because functional mode
    # holds it at 0. Its setup is checked in sign-off's shift mode against the 5 ns scan clock.
    set_false_path -setup -from [get_ports scan_en]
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

# Each port budget is timed against the register nearest the mean clock arrival. Sign-off
# finds that register for each corner alone, the layout flow for both corners at once, so
# the two can take different registers and differ by several picoseconds. The flow sets
# ::port_margin (ps) to time its maximum budgets that much tighter; sign-off leaves it
# unset, and the budgets below are the specification's.
set port_margin [expr {[info exists ::port_margin] ? $::port_margin : 0}]

# request port
set_input_delay {*}$core -max [expr {390 + $port_margin}] [get_ports {req_valid req_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$core -max [expr {390 + $port_margin}] [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# result port
set_input_delay {*}$core -max [expr {435 + $port_margin}] [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]
set_output_delay {*}$core -max [expr {435 + $port_margin}] [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$core -min 0 [get_ports {rsp_valid rsp_data*}]

# AXI4 master
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp* m_axi_arready m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready m_axi_arvalid m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set_input_delay {*}$mem -max [expr {500 + $port_margin}] $axi_inputs
set_input_delay {*}$mem -min 0 $axi_inputs
set_output_delay {*}$mem -max [expr {500 + $port_margin}] $axi_outputs
set_output_delay {*}$mem -min 0 $axi_outputs

# scan ports
# Chains 0 to 94 shift on clk_core (80 through the banks, 15 in the top) and chain 95 on
# clk_mem. Scan inputs are timed at 20% of the period outside.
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
set_input_delay {*}$core -max 174 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 174 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$mem -max 250 $mem_scan_in
set_input_delay {*}$mem -min 0 $mem_scan_in
set_output_delay {*}$mem -max 250 $mem_scan_out
set_output_delay {*}$mem -min 0 $mem_scan_out

# A scan output carries the last flop of its chain, which nothing outside may sample while
# scan_en is 0 (interface, Scan). Its setup is timed in shift mode only; hold stays.
set_false_path -setup -to [concat $core_scan_out $mem_scan_out]

# resets
# rst_core_n and rst_mem_n are asynchronous and reach only the clear pins of their own
# reset synchronizers. Each is bounded to one period of its clock and its hold check is
# cut, because its release has no phase relation to the clock that it meets.
set_max_delay 869 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports rst_mem_n]

# clock domain crossings
# Every path between the two clocks ends at the first stage of a two-flop synchronizer:
# the FIFO Gray pointers, the drain and restart handshakes and the core reset seen from
# clk_mem. Each is bounded to one clk_core period, so that the bits of a pointer reach the
# far side within one code step of each other. Hold is cut because the clocks are
# asynchronous.
set sync_inputs [get_pins -of_objects [get_cells *stage1*] -filter "lib_pin_name == D"]
set_max_delay 869 -ignore_clock_latency -from [get_clocks clk_core] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs
set_max_delay 869 -ignore_clock_latency -from [get_clocks clk_mem] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_mem] -to $sync_inputs
