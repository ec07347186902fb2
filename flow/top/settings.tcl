# libraries
set layout_vts {RVT LVT SLVT}
set macro_masters {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64}
set block_masters {l2p_bank}
set corners {slow fast}

# The platform bars its x1p and xp cells. DFFHQx4 has no scan twin.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# floorplan
# The four banks stand in one column with plain channels of at most 12 um, between a west
# column (ingress, tables, dispatch) and an east column (egress). The AXI bridge and its
# eight register files take a band along the north edge. The die is about twice as tall
# as wide.
set bank_channel 12.0
set aspect_ratio 2.0
set target_utilization 0.62

# pins
set pin_edges {
    west  {clk_core rst_core_n req_*}
    east  {rsp_*}
    north {clk_mem rst_mem_n m_axi_*}
    south {scan_*}
}

# routing and power
# Signals route on M2 to M7. M7 to M9 carry power, and the bumps sit on M9 at a pitch
# of 40 um for each rail.
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5
set bump_pitch 40.0

# scan
# Chains 0 to 63 run through the banks, 64 to 75 through the top's clk_core flops and 76
# to 79 through its clk_mem flops.
set bank_chains 64
set core_chains 12
set mem_chains 4
set max_chain_length 1500
