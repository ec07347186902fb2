source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/scan.tcl

load_design $corners
read_constraints

# first placement, for the chains
global_placement -density $place_density -skip_initial_place
scan_stitch $scan_in_port $scan_out_port $scan_chain_limit

# placement with the chains
global_placement -density $place_density -incremental -timing_driven -routability_driven

# The mouth blockages only steer global placement. Taps stand under them, which the
# placement check counts as a fault, and hold repair needs the room they kept.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Sign-off wants a buffer between every switching port and its logic, and repair_design
# leaves single-bit inputs that feed one flop nearby without one.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
foreach tie_pin [get_lib_pins {*/TIELOx1_ASAP7_75t_*/L */TIEHIx1_ASAP7_75t_*/H}] {
    repair_tie_fanout -separation 1 $tie_pin
}
detailed_placement
optimize_mirroring
check_placement -verbose

run_hook place
save_design
report_stage place
