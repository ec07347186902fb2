source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/clock.tcl
set_thread_count $thread_count

load_design $corners
read_constraints

# Feed each bank from the clock net nearest to its clock pin whose driver is about
# bank_clock_lead ahead of the mean register arrival, through a buffer of its own beside
# the pin. Left to the tree builder, the pins were balanced against the full latency in
# the bank's view, and the top's registers then lay 280 ps apart by the timer.
proc attach_bank_clocks {detached clock lead buffer_master reach weight} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_master]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set target [expr {$sum / $count - $lead}]
    puts "clock: banks fed at [format %.0f $target] ps, [format %.0f $lead] ps ahead of the mean register arrival"

    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_$clock [$net getName]]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver getIoType] ne "OUTPUT"} {
                continue
            }
            set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            lassign [$driver getAvgXY] found driver_x driver_y
            lappend candidates [list $net [get_property $pin arrival_max_rise] $driver_x $driver_y]
        }
    }

    set count 0
    foreach entry $detached {
        lassign $entry iterm net_name
        set bank [$iterm getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$pin_x - 2 * [$master getWidth]}]
        set y [expr {$pin_y - [$master getHeight] / 2}]

        set feed ""
        set best -1
        foreach candidate $candidates {
            lassign $candidate net arrival driver_x driver_y
            set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
            if {$distance > $reach} {
                continue
            }
            set cost [expr {abs($arrival - $target) + $weight * $distance}]
            if {$best < 0 || $cost < $best} {
                set best $cost
                set feed $net
                set feed_arrival $arrival
            }
        }
        if {$feed eq ""} {
            error "clock: no net of $clock within $reach um of [$bank getName]"
        }

        set buffer [odb::dbInst_create $block $master "clkbuf_bank_$count"]
        set net [odb::dbNet_create $block "clknet_bank_$count"]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach pin [$buffer getITerms] {
            switch [$pin getIoType] {
                INPUT { $pin connect $feed }
                OUTPUT { $pin connect $net }
            }
        }
        $iterm connect $net
        puts "clock: [$bank getName] on clkbuf_bank_$count, fed from [$feed getName] at [format %.0f $feed_arrival] ps"
        incr count
    }
    global_connect
}

# SRAM and bank clock pins
# Both come off before the tree is built. The SRAMs go back on the register tree, and
# the banks onto early taps of it.
set srams {}
set banks {}
foreach entry [detach_macro_clocks] {
    if {[[[[lindex $entry 0] getInst] getMaster] getName] in $block_masters} {
        lappend banks $entry
    } else {
        lappend srams $entry
    }
}
puts "clock: [llength $srams] SRAM and [llength $banks] bank clock pins off the tree"

# tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    {*}[hook_args clock_tree_synthesis]
attach_macro_clocks $srams $cts_macro_buffer
attach_bank_clocks $banks clk_core $bank_clock_lead $cts_bank_buffer $bank_clock_reach \
    $bank_clock_distance_weight
detailed_placement

# Port budgets count from the mean clock arrival, which only the built tree gives.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_clock_skew
run_hook cts
save_design
report_stage cts
