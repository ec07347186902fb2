# libraries
set layout_vts {RVT LVT SLVT}
set macro_masters {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64}
set block_masters {l2p_bank}
set corners {slow fast}
set thread_count 3

# The platform bars its x1p and xp cells. DFFHQx4 has no scan twin.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# floorplan
# The four banks stand in one column with plain channels of at most 12 um, between a west
# column (ingress, tables, dispatch) and an east column (egress). The AXI bridge and its
# eight register files take a band along the north edge. The die is about twice as tall
# as wide.
# Positions snap to 0.432 um across (sites and M5 tracks) and 2.16 um up (rows and M4
# tracks), so that every bank lands on the top's pin grid. The channel is the largest
# multiple of 2.16 um under 12 um.
set bank_channel 10.8
set target_utilization 0.62
set core_margin 2.16

# The columns are set by their wires more than their cells. Near mid-height the west
# column carries the dispatch outputs to all four banks (4 x 250 wires) and the fill data
# from the north band (4 x 271) past the 16.7 um wide version tables, beside the ingress
# and the fill relays (about 4,000 um2 of cells). Near the north band the east column
# carries the memory, CoW and reply outputs of all four banks (4 x 377 wires) beside the
# egress. At about 45 usable vertical tracks per um on M3, M5 and M7 each needs some
# 25 um of wiring over its cells. Columns of 26 and 39 um overflowed at global route.
set west_column 51.84
set east_column 41.04
# 42 um free-list SRAMs and the register files along the north edge, with the AXI bridge,
# the CoW unit and the core side of the memory path below them.
set north_band 90.72

# Version tables at mid-height of the west column, flush with the west edge and facing
# their pins east to the ingress. Between the tables and the bank column, the dispatch
# and fill wires keep every layer; beside the banks, with tables in the way, they
# overflowed. Request pins stay off the tables' stretch of the edge.
set table_masters {fakeram7_128x64}
set table_orientation MY

# macro row along the north edge, west to east from the bank column's west edge
set macro_row {
    {fakeram_256x64 pair}
    {fakeregfile_64x64 pair}
    {fakeregfile_64x64 pair}
    {fakeregfile_64x64 pair}
    {fakeregfile_64x64 pair}
}
set pin_channel 5.4
set back_gap 1.08

# The halo keeps rows 1.08 um (four rows) off each macro's north and south edges, so that the
# channels between banks keep rows for repeaters (see floorplan.tcl).
set macro_halo_x [expr {$pin_channel / 2}]
set macro_halo_y 1.08
set tap_distance 25

# pins
# Requests and results take 200 um at mid-height of their edges, since 120 um crowded the
# router at the pins. The scan ports of the bank chains stand beside their banks, inputs
# west and outputs east. The top's own scan ports stay on the south edge, off the span
# under the bank column, where no layer below M7 is free.
set pin_edges {
    west  {rst_core_n req_* {scan_in\[[0-9]\]} {scan_in\[[1-7][0-9]\]}}
    east  {rsp_* {scan_out\[[0-9]\]} {scan_out\[[1-7][0-9]\]}}
    north {clk_core clk_mem rst_mem_n m_axi_*}
    south {scan_en {scan_in\[8[0-9]\]} {scan_in\[9[0-5]\]} {scan_out\[8[0-9]\]} {scan_out\[9[0-5]\]}}
}
set pin_span 200.0
# The core clock enters at the middle of the north edge, above the bank column. Nothing
# but M7 crosses the bank column, so from the middle of the west edge the tree reached
# the south end of the east column over some 1,350 um of buffered wire, round through
# the north band. From the middle of the north edge both columns end within about 850 um.
set clock_port clk_core
set clock_port_span 10.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
# M1 and M2 rails and M5 straps feed the top's cells. M5 and M7 both run north, so M6
# straps outside the banks join them; without those, the M5 straps met M7 at one place and
# the static drop was several volts. M7 straps join the banks' M6 straps, and M8 and M9
# carry the supply from the bumps.
# Sign-off's drop analysis puts a bank's current on the middle of each of its M6 supply
# pins, that is on the bank column's centre line. With M7 at 10.8 um, M8 every 10 um and
# two M9 straps of each rail in 40 um, it read 41.6 mV at bank 0 on VDD (run 022): the
# current crossed up to 12 um of M8 to the nearest bump column and 5 um of the banks' own
# M6 pins to the nearest M7 strap. So a VDD and VSS pair of M7 straps stands on that centre
# line and repeats every 5.4 um, M8 straps of 1.9 um alternate between the rails every
# 2.9 um, M9 straps of 1.9 um every 4 um, and a bump column of each rail stands 2 um from
# the centre line.
set rail_width 0.018
set m5_strap {0.12 0.072 2.7 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m6_bank_gap 0.2
# width, spacing and pitch; the VDD strap of a pair is centred 0.33 um west of the bank
# column's centre line and its VSS strap 0.33 um east
set m7_strap {0.544 0.116 5.4}
set m8_strap {1.9 1.0 5.8 2.0}
# width and spacing; VDD and VSS alternate every 4 um, so that every VDD site lies on a
# VDD strap and every VSS site on a VSS strap
set m9_strap_width 1.9
set m9_strap [list $m9_strap_width 2.1]
set m9_pitch 8.0
# Bump sites, a 40 um grid for each rail: VDD columns 2 um west of the bank column's
# centre line (208.44 um) and every 40 um from there, VSS columns 2 um east of it, each
# rail's rows 40 um apart and the two rails' rows 20 um apart. The register files along
# the north edge (centre 733.28 um) draw their current from below. With the VDD rows
# 22 um under them they dropped 3.31% on VDD (run 026), and 27 um under them 3.25%
# (run 032). So the rows stand at 43.28 + 40 j for VDD and 23.28 + 40 j for VSS, 10 um
# either side of the files. A bump's 10 um pad lands on the M9 strap of its rail, so
# sign-off feeds each site along 10 um of that strap (2.87% with a single point a bump,
# 2.04% with the pads, run 027). The M9 straps run to the die edge to carry the outer
# pads. These lines follow the floorplan of run 032, and scripts/bump_sites.py writes
# sign-off's sources from them.
set bump_pitch 40.0
set bump_pad 10.0
set vdd_bump_x 6.44
set vdd_bump_y 43.28
set vss_bump_x 10.44
set vss_bump_y 23.28
set sram_grid_halo [list 2.0 1.08 2.0 1.08]
set pin_edge_reach 0.1

# The platform gives M8 and M9 no resistance, which stops the power analysis. These are
# the extraction rules' values, in ohm per square.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Via arrays at the pdngen default break the V6 and V8 spacing rules.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# scan
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_skip {u_core_reset.* u_result_reset.* u_mem_reset.*}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_first_stage {*.stage1*}

# Chains 0 to 79 run through the banks as the RTL connects them. The top's own flops
# follow on chains of their clock only: clk_core from scan port 80 on, clk_mem after it.
# The top has about 20,400 scan flops on clk_core once the relay stages are in, over
# the 19,500 that 13 chains hold, so clk_core takes 15 chains and clk_mem (about 1,030
# flops) the last one.
set bank_chains 80
set core_chains 15
set mem_chains 1
set max_chain_length 1500
set scan_stripe 10.0

# placement
set place_density 0.50
# Flops held beside the bank column (see anchors.tcl): the first stage of each bank's CoW,
# reply and memory relays beside the bank pin that drives it, in the east column; the
# second stage of the CoW and reply relays in the west column, so that the crossing runs
# from flop to flop, at the height of the channel nearest to the first stage. No signal
# layer below M7 crosses a bank, and M7 runs north, so the crossing takes a channel. Left
# at its first placement's height, bank 0's second stage stood 270 um above its first,
# and the wire turned twice on the way (-43 ps at global route, commit 8d5307e). The
# result relay stands in the east column at the height of the ingress flops that drive it,
# and the egress's queue of ingress results with the rest of the egress. The work and update credits leave the banks' east edges
# and take their first flop there too, and the egress's CoW completion is registered in
# the egress before it crosses to the CoW unit.
set anchor_rules {
    {{^g_relay\[\d\]\.u_(cow|rep|mem)_relay\.g_stages\.(data|control)\[1\]} east source}
    {{^g_relay\[\d\]\.u_(cow|rep)_relay\.g_stages\.(data|control)\[2\]} west channel}
    {{^u_result_relay\.g_stages\.(data|control)\[1\]} east source}
    {{^u_egress\.u_top_queue\.} east group {^u_egress\.}}
    {{^(work_credit|upd_credit_near)\[\d\]} east source}
    {{^u_egress\.cow_done} east group {^u_egress\.}}
}
set anchor_gap 1.0
# Wires from the bank column to the north band and to the scan ports run 300 to 600 um.
# Repeaters at most every 200 um keep their slew within the repair's reach.
set max_wire_length 200

# clock tree
# The tree is in SLVT. In RVT it took some 17 levels and 700 ps at SS to reach the far end
# of the west column, and the derates on that much insertion cost every port path
# about 70 ps at FF, which the hold repair then took out of setup.
set clock_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_macro_buffer BUFx12f_ASAP7_75t_SL
set cts_max_skew 30

# A bank register sees the clock about 420 ps after the bank's clock pin at SS (its view
# gives 258 to 426 ps), and a bank output changes 550 to 620 ps after the pin. With the
# pin 250 ps ahead of the top's registers, a bank output leaves some 450 ps for the wire
# to its relay, and the paths into a bank keep about 120 ps. A lead of 300 ps gained
# little more and cost 30 ps of hold at SS. A line of buffers carries the clock to each
# bank pin, one every bank_clock_step um, at about bank_clock_delay_per_um ps a micron.
set bank_clock_lead 250
set bank_clock_step 90
set bank_clock_delay_per_um 0.42
set cts_bank_buffer BUFx16f_ASAP7_75t_SL

# repair
set setup_margin 0
set hold_margin 0
# Hold at the fast corner in sign-off fell 8 ps short of the flow's, on the scan and fill
# inputs of the banks, whose clock arrives late inside the bank.
# Sign-off read setup 2.8 ps worse than the finish stage's own timing on the same extraction
# (commit 4908a22: -2.7 against +0.1 ps, on two request inputs behind their hold buffers), so
# the ECO repairs setup with a margin, and its hold repair keeps that margin. The routes of
# the repaired nets took 11 ps of it on the memory core's write data at a margin of 8 ps.
set eco_setup_margin 20
# Sign-off took another register as the port reference than the flow (build of commit
# ca2e039) and read the request inputs 8 ps worse; the flow times every port budget 15 ps
# tighter (see constraints/l2p_func.sdc).
set ::port_margin 15
set eco_hold_margin 10
set eco_bank_hold_uncertainty 35

# The repair after global routing aims 30% under the slew limit, because sign-off's
# extraction read up to 1.18 times the routed estimate's slew on nets that can be
# buffered. In three trial layouts it left setup within 6.3 ps of met at the finish stage,
# where the seed alone had moved it by 100 ps (runs 017).
set grt_slew_margin 30

# routing
# Signals route on M2 to M7 and take M1 only for pin access. M8 and M9 carry power alone.
# The adjustment is below the bank's, because at 0.25 and 0.15 the repair buffers along
# the columns left a few dozen gcells overflowing at global route.
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.10

# finishing
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
