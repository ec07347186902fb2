# libraries
set layout_vts {RVT LVT SLVT}
set macro_masters {fakeram7_256x34 fakeram_256x128 fakeram7_256x32 fakeram_256x64}
set corners {slow fast}

# The platform bars its x1p and xp cells. DFFHQx4 has no scan twin.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# floorplan
# Outline from the synthesized cell area A: (g A + 8,124 um2 of SRAM) / 0.62, twice as wide
# as tall. The growth g covers the scan flops, the tree, hold buffers and repair. On the
# bank's first netlist (84,600 cells, A = 14,040 um2, 26,700 flops) these added 13.6%, 5.5%,
# 8% and 2% by global routing, so g was set to 1.30. The routed bank at 16 contexts then
# stood at 64.1%, since the finish stage's repair adds more, so g is 1.37.
set cell_growth 1.37
set target_utilization 0.62
set aspect_ratio 2.0
set core_margin 1.08

# macro row along the north edge, west to east
# Each group is a master and a layout: a pair faces its pins into one shared channel, and a
# single macro faces its pins west into a channel of its own.
set macro_row {
    {fakeram7_256x34 pair}
    {fakeram_256x128 pair}
    {fakeram_256x128 pair}
    {fakeram7_256x32 single}
    {fakeram_256x64 pair}
}
# The pin channels carry wires only. The macros block M1 to M4, so their pins escape on M5
# and M6, and a channel of 5 um already holds over a hundred M5 tracks.
set pin_channel 5.4
set back_gap 1.08

# Row halos cover the channels completely, because rows under 14 um beside a macro get no tap.
set macro_halo_x [expr {$pin_channel / 2}]
set macro_halo_y 1.08

# Hold repair puts about five buffers on every SRAM input, at 50 ps of hold each. A soft
# blockage at half density below each channel mouth keeps room for them.
set hold_buffers_per_input 5
set hold_buffer_area 0.0729
set mouth_density 0.5

set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_groups {req_work req_upd req_rep fill base rsp_host rsp_cow rsp_rep mem scan}

# power grid
# The bank's share of the static drop is 0.5% (3.5 mV at TT), fed over its M6 straps. The
# via stacks from M2 to M5 carry most of it: with M5 straps at 5.4 um the first netlist
# dropped 5.4 mV at TT (152 mW, SRAMs at 6 and 3 mW), and at 2.7 um 3.4 mV.
set rail_width 0.018
set m5_strap {0.12 0.072 2.7 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
# The SRAM grids take no halo above and below, so that the rails just under a macro keep
# their vias to M5.
set sram_grid_halo {2.0 0 2.0 0}
set pin_edge_reach 0.1

# SRAM power for the drop estimate, in watts
set sram_power {fakeram_256x128 0.006 fakeram7_256x34 0.003 fakeram7_256x32 0.003 fakeram_256x64 0.003}

# scan
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
# The reset synchronizer's flops stay off the chains.
set scan_skip {*reset_sync*}
set scan_chain_limit 1500
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# placement
set place_density 0.60

# clock tree
set clock_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_macro_buffer BUFx12f_ASAP7_75t_R
set cts_max_skew 30

# repair
# Detailed routing took 14 ps of setup from the global routes on the bank's first netlist,
# hence the setup margin. Sign-off read hold at FF up to 25 ps worse than the flow's own
# extraction on the first routed bank, hence the hold margin.
set setup_margin 15
set hold_margin 25

# Sign-off reads the setup of the fill_data port paths about 16 ps worse than the route
# stage's extraction (runs 027 and 028), so the setup round on the routed bank aims further.
set route_setup_margin 30
set hold_buffer BUFx2_ASAP7_75t_R

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25

# finishing
# Each Vt has its own fill, so that the implant layers stay continuous along a row.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
