source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/scan.tcl
set_thread_count $thread_count

load_design $corners
read_constraints
source $::env(FLOW_DIR)/wire_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bank column
set core [$block getCoreArea]
set bank_west [$core xMax]
set bank_east [$core xMin]
set bank_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
        set box [$inst getBBox]
        set bank_west [expr {min($bank_west, [$box xMin])}]
        set bank_east [expr {max($bank_east, [$box xMax])}]
        set bank_top [expr {max($bank_top, [$box yMax])}]
    }
}

# first placement, for the anchors and the chains
global_placement -density $place_density -skip_initial_place

source $::env(FLOW_DIR)/anchors.tcl
set anchored [anchor_flops $anchor_rules $bank_west $bank_east $bank_top [expr {round($anchor_gap * $dbu)}]]

# scan chains by clock
# The top's flops lie in a U around the bank column: up the west column, east along the
# north band and down the east column. Each flop gets its distance along that U, and each
# clock's flops are cut into chains of equal count in that order, so that no chain
# crosses a bank. A chain runs out along one half of its stretch and back along the
# other, so that it starts and ends at the end nearer the south edge, where its scan
# ports are moved. Inside each half the order snakes across in stripes.
set core_height [$core dy]
set core_width [$core dx]

set flop_clock [dict create]
foreach clock {clk_core clk_mem} {
    foreach register [all_registers -clock $clock -cells] {
        dict set flop_clock [[sta::sta_to_db_inst $register] getName] $clock
    }
}

set flops [dict create clk_core {} clk_mem {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $flop_clock $name]} {
        error "scan stitch: $name has no clock"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $bank_west} {
        set along [expr {$y - [$core yMin]}]
        set across $x
    } elseif {$y > $bank_top} {
        set along [expr {$core_height + $x - [$core xMin]}]
        set across $y
    } else {
        set along [expr {$core_height + $core_width + $bank_top - $y}]
        set across $x
    }
    dict lappend flops [dict get $flop_clock $name] [list $inst $along $across $x $y]
}

proc snake {members stripe} {
    set ordered {}
    set start [lindex $members 0 1]
    set group {}
    set across increasing
    foreach member $members {
        if {abs([lindex $member 1] - $start) >= $stripe} {
            lappend ordered {*}[lsort -integer -$across -index 2 $group]
            set across [expr {$across eq "increasing" ? "decreasing" : "increasing"}]
            set group {}
            set start [lindex $member 1]
        }
        lappend group $member
    }
    lappend ordered {*}[lsort -integer -$across -index 2 $group]
    return $ordered
}

# The port goes on the south edge below the flop, or beside the bank column, on the
# nearest M5 track that keeps two tracks from every other pin.
set pitch [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set south_pins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind index] && $index >= $bank_chains} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMin] == [[$block getDieArea] yMin]} {
            lappend south_pins [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}

proc place_scan_port {name x} {
    global south_pins pitch track_offset bank_west bank_east dbu
    set west [expr {$bank_west - 2 * $dbu}]
    set east [expr {$bank_east + 2 * $dbu}]
    if {$x > $west && $x < $east} {
        set x [expr {$x - $west < $east - $x ? $west : $east}]
    }
    set track [expr {round(double($x - $track_offset) / $pitch)}]
    for {set step 0} {1} {incr step} {
        set candidate [expr {$track_offset + ($track + ($step % 2 ? -1 : 1) * (($step + 1) / 2)) * $pitch}]
        if {$candidate > $west && $candidate < $east} {
            continue
        }
        set free 1
        foreach used $south_pins {
            if {abs($used - $candidate) < 2 * $pitch} {
                set free 0
                break
            }
        }
        if {$free} {
            break
        }
    }
    lappend south_pins $candidate
    place_pin -pin_name $name -layer $::pin_layer_vertical -location [list [expr {double($candidate) / $dbu}] 0] \
        -force_to_die_boundary
}

set stripe [expr {round($scan_stripe * $dbu)}]
set first_port $bank_chains
foreach {clock chains} [list clk_core $core_chains clk_mem $mem_chains] {
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set length [expr {int(ceil(double([llength $members]) / $chains))}]
    if {$length > $max_chain_length} {
        error "scan stitch: [llength $members] flops on $clock need chains of $length, over $max_chain_length"
    }
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set part [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        if {[lindex $part end 4] < [lindex $part 0 4]} {
            set part [lreverse $part]
        }
        set median [lindex [lsort -integer -index 2 $part] [expr {[llength $part] / 2}] 2]
        set outward [lmap member $part { expr {[lindex $member 2] < $median ? $member : [continue]} }]
        set back [lreverse [lmap member $part { expr {[lindex $member 2] >= $median ? $member : [continue]} }]]
        set ordered [concat [snake $outward $stripe] [snake $back $stripe]]

        # A chain must not end on a synchronizer's first stage: such a flop moves to the front.
        set ordered [lmap member $ordered { lindex $member 0 }]
        if {[string match $synchronizer_first_stage [[lindex $ordered end] getName]]} {
            set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
        }

        set port [expr {$first_port + $chain}]
        set previous [port_net "$scan_in_port\[$port\]"]
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous
            set previous [iterm_net $inst QN]
            if {$previous eq ""} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The netlist ties the scan output low through a port buffer, which goes.
        set out_bterm [$block findBTerm "$scan_out_port\[$port\]"]
        set old_net [$out_bterm getNet]
        $out_bterm disconnect
        if {$old_net ne "NULL" && $old_net ne ""} {
            remove_dead_driver $old_net
        }
        $out_bterm connect $previous

        place_scan_port "$scan_in_port\[$port\]" [[[lindex $ordered 0] getBBox] xMin]
        place_scan_port "$scan_out_port\[$port\]" [[[lindex $ordered end] getBBox] xMin]
        lappend lengths [llength $ordered]
    }
    puts "scan stitch: $clock, [llength $members] flops on ports $first_port to [expr {$first_port + $chains - 1}], chains of [join [lsort -integer -unique $lengths] { or }]"
    incr first_port $chains
}

# placement with the chains
global_placement -density $place_density -incremental -timing_driven -routability_driven
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

# Sign-off wants a buffer between every switching port and its logic.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_tie_fanout -separation 1 [lindex [get_lib_pins TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins TIEHIx1_ASAP7_75t_R/H] 0]
detailed_placement
optimize_mirroring
check_placement -verbose

run_hook place
save_design
report_stage place
