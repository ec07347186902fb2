source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(ECO_DIR)/common.tcl

load_design $corners
set block [ord::get_db_block]

# The wires of the baseline stay until the route stage, so the remastered cells and their
# inverters are timed on the old output wires, which still reach every load. The port
# budgets take their reference register as the constraints are read, so they are read
# on the extracted wires.
extract_from_def repair_in
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage repair_in

set before [snapshot_instances]

# Each level repairs with its own ECO margins where it has them.
set eco_setup [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
set eco_hold [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]

if {[info exists max_wire_length]} {
    repair_design -max_wire_length $max_wire_length
} else {
    repair_design
}
repair_timing -setup -setup_margin $eco_setup -skip_pin_swap {*}[hook_args repair_timing]
if {[info exists eco_bank_hold_uncertainty]} {
    # Flat timing reads hold into the banks' inputs worse than the banks' views, as in the
    # top's finish stage.
    set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $block_masters 0]" *] -filter "is_clock"]
    set_clock_uncertainty -hold $eco_bank_hold_uncertainty $bank_clock_pins
    repair_timing -hold -hold_margin $eco_hold {*}[hook_args repair_timing]
    unset_clock_uncertainty -hold $bank_clock_pins
} else {
    repair_timing -hold -hold_margin $eco_hold {*}[hook_args repair_timing]
}

legalize_changed $before
write_touched $before $results/repair.touched

report_stage repair
save_design
