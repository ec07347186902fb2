source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/clock.tcl
set_thread_count $thread_count

load_design $corners
read_constraints
source $::env(FLOW_DIR)/wire_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Feed each bank through a line of buffers of its own, from the net in the west column or
# the north band whose arrival plus the line's delay comes nearest to bank_clock_lead ahead
# of the mean register arrival. The nets beside the south banks are among the latest of the
# tree, so a feed taken from the west column alone left the south bank 64 ps of lead.
proc attach_bank_clocks {detached clock lead buffer_master step delay_per_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_master]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock]
    set target [expr {$mean - $lead}]
    puts "clock: banks fed at [format %.0f $target] ps, [format %.0f $lead] ps ahead of the mean register arrival"

    set edges {}
    set tops {}
    foreach entry $detached {
        lappend edges [[[[lindex $entry 0] getInst] getBBox] xMin]
        lappend tops [[[[lindex $entry 0] getInst] getBBox] yMax]
    }
    set bank_west [tcl::mathfunc::min {*}$edges]
    set bank_top [tcl::mathfunc::max {*}$tops]

    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_$clock [$net getName]]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver getIoType] ne "OUTPUT"} {
                continue
            }
            lassign [$driver getAvgXY] found driver_x driver_y
            if {$driver_x > $bank_west && $driver_y < $bank_top} {
                continue
            }
            set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            lappend candidates [list $net [get_property $pin arrival_max_rise] $driver_x $driver_y]
        }
    }

    # The lines are routed at twice the width and spacing: at the layer's own width each
    # 80 um stage took some 42 ps at SS, over half of it in the wire.
    create_ndr -name bank_clock -width {M4:M7 *2} -spacing {M4:M7 *2}

    set count 0
    foreach entry $detached {
        lassign $entry iterm net_name
        set bank [$iterm getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set end_x [expr {$pin_x - 2 * [$master getWidth]}]
        set end_y [expr {$pin_y - [$master getHeight] / 2}]

        set feed ""
        set best -1
        foreach candidate $candidates {
            lassign $candidate net arrival driver_x driver_y
            set distance [expr {double(abs($driver_x - $end_x) + abs($driver_y - $end_y)) / $dbu}]
            set cost [expr {abs($arrival + $delay_per_um * $distance - $target)}]
            if {$best < 0 || $cost < $best} {
                set best $cost
                set feed $net
                set feed_arrival $arrival
                set feed_x $driver_x
                set feed_y $driver_y
                set feed_distance $distance
            }
        }
        if {$feed eq ""} {
            error "clock: no net of $clock in the west column for [$bank getName]"
        }

        # The line runs across to the west column first, along the north band if it starts
        # there, then up or down the column to the pin.
        set stages [expr {max(1, int(ceil($feed_distance / $step)))}]
        set vertical [expr {abs($end_y - $feed_y)}]
        set horizontal [expr {abs($end_x - $feed_x)}]
        set input $feed
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set along [expr {($vertical + $horizontal) * double($stage) / $stages}]
            if {$along <= $horizontal} {
                set x [expr {$feed_x + ($end_x > $feed_x ? 1 : -1) * $along}]
                set y $feed_y
            } else {
                set x $end_x
                set y [expr {$feed_y + ($end_y > $feed_y ? 1 : -1) * ($along - $horizontal)}]
            }
            set name "clkbuf_bank_${count}_$stage"
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "clknet_bank_${count}_$stage"]
            $output setSigType CLOCK
            assign_ndr -ndr bank_clock -net [$output getName]
            $buffer setLocation [expr {round($x)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            foreach pin [$buffer getITerms] {
                switch [$pin getIoType] {
                    INPUT { $pin connect $input }
                    OUTPUT { $pin connect $output }
                }
            }
            set input $output
        }
        $iterm connect $input
        puts [format "clock: %s on %d buffers over %.0f um, fed from %s at %.0f ps" \
            [$bank getName] $stages $feed_distance [$feed getName] $feed_arrival]
        incr count
    }
    global_connect
}

proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc report_bank_clocks {clock} {
    set mean [mean_register_arrival $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_full_name [$pin instance]]
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] in [block_masters]} {
            puts [format "clock: %s at %.0f ps, %.0f ps ahead of the mean register arrival %.0f ps" \
                $inst [get_property $pin arrival_max_rise] [expr {$mean - [get_property $pin arrival_max_rise]}] $mean]
        }
    }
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
attach_bank_clocks $banks clk_core $bank_clock_lead $cts_bank_buffer $bank_clock_step \
    $bank_clock_delay_per_um
detailed_placement
estimate_parasitics -placement
report_bank_clocks clk_core

# Port budgets count from the mean clock arrival, which only the built tree gives.
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_DIR)/wire_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
# Hold is repaired here as well as after global routing. Without this round the ports
# that feed a bank directly (scan inputs, work data) kept hold misses of 30 to 80 ps after
# routing, because a bank pin needs its data about 140 ps after its clock at FF. The
# request and result inputs then take hold buffers that cost some setup.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_clock_skew
run_hook cts
save_design
report_stage cts
