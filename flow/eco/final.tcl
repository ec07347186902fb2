source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(ECO_DIR)/common.tcl

load_design $corners

# pins over their slew limit and drivers over their capacitance limit, at any corner
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# repair on the routed wires
# The repair stage times the new cells on the baseline's wires. Once routed with the
# updated kit's capacitance, setup was 21 ps short at both levels (bank outputs and SRAM
# inputs), so one more round repairs on the route stage's extraction.
foreach corner $corners {
    read_spef -corner $corner $results/route.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage final_in

set eco_setup [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
set eco_hold [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
remove_fillers
set touched_all {}

# clock delay on macros whose address and data inputs miss setup
if {[file exists $::env(ECO_DIR)/$design.tcl]} {
    source $::env(ECO_DIR)/$design.tcl
}
if {[info exists eco_macro_clock_buffer]} {
    set before [snapshot_instances]
    lassign $eco_macro_clock_buffer master buffer
    set delayed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
                insert_buffer -buffer_cell $buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                    -buffer_name eco_macro_clock -net_name eco_macro_clock
                incr delayed
            }
        }
    }
    puts "final: $delayed clock pins of $master behind a $buffer"
    legalize_changed $before
    write_touched $before $results/final_0.touched
    lappend touched_all final_0
    route_changed [read_touched final_0]
    report_stage final_0
}

# The routes of the repaired nets come out slower than the repair's estimate (+8 ps became
# -1.9 ps at the bank), so the round repeats on each new extraction, three times at most.
# A round also repeats on slew and capacitance: the buffers of the bank's second round left
# three pins at 0.38 ns against 0.32 on their new wires, which no later round read (run 028).
# The extraction after the last round is read too, and what it leaves open is printed.
set max_rounds 3
for {set round 1} {1} {incr round} {
    if {$round > 1} {
        extract_from_def final_round
        set setup [worst_slack -max]
        set hold [worst_slack -min]
        set electrical [electrical_violations]
        puts "final round $round: setup [format %.1f $setup], hold [format %.1f $hold], $electrical slew and capacitance violations"
        if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
            break
        }
        if {$round > $max_rounds} {
            puts "final: open after $max_rounds rounds"
            break
        }
    }
    set before [snapshot_instances]
    if {[info exists max_wire_length]} {
        repair_design -max_wire_length $max_wire_length
    } else {
        repair_design
    }
    repair_timing -setup -setup_margin $eco_setup -skip_pin_swap {*}[hook_args repair_timing]
    if {[info exists eco_bank_hold_uncertainty]} {
        set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $block_masters 0]" *] -filter "is_clock"]
        set_clock_uncertainty -hold $eco_bank_hold_uncertainty $bank_clock_pins
        repair_timing -hold -hold_margin $eco_hold -setup_margin $eco_setup {*}[hook_args repair_timing]
        unset_clock_uncertainty -hold $bank_clock_pins
    } else {
        repair_timing -hold -hold_margin $eco_hold -setup_margin $eco_setup {*}[hook_args repair_timing]
    }
    legalize_changed $before
    write_touched $before $results/final_$round.touched
    lappend touched_all final_$round
    route_changed [read_touched final_$round]
    report_stage final_$round
}

# every cell changed in the rounds, for the change count
set out [open $results/final.touched w]
foreach name [lsort -unique [concat {*}[lmap stage $touched_all {
    set in [open $results/$stage.touched]
    set names [split [string trim [read $in]] \n]
    close $in
    set names
}]]] {
    puts $out $name
}
close $out

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_routed
report_stage final
