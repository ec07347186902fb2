proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc iterm_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    return $net
}

# Swap each flop for its scan twin, in place and under the same name. swapMaster refuses a
# master with more pins, so the flop is made anew. The scan inputs stay open until stitching.
proc scan_swap {swap_map skip_patterns enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $enable_port]
    set swapped 0
    set skipped {}
    set missing {}

    # take the name from the database, since the timer's name drops the escapes of a
    # bracket, and a flop named anew without them no longer matches its parasitics
    foreach register [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $register]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
            lappend missing "$name ($master)"
            continue
        }
        if {$base in [dict values $swap_map]} {
            continue
        }
        set skip 0
        foreach pattern $skip_patterns {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            lappend skipped $name
            continue
        }
        if {![dict exists $swap_map $base]} {
            lappend missing "$name ($master)"
            continue
        }

        set scan_master [$db findMaster [dict get $swap_map $base]$suffix]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    global_connect

    puts "scan swap: $swapped flops swapped, [llength $skipped] kept off the chains"
    foreach name $skipped {
        puts "  off the chains: $name"
    }
    if {[llength $missing] > 0} {
        error "scan swap: no scan twin for [llength $missing] flops, such as [lrange $missing 0 4]"
    }
}

# Remove what drove a net that now has no load: the port buffer and, once it has no other
# load, the tie cell behind it.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && $input ne "" && [$input getSigType] eq "SIGNAL"} {
                lappend inputs $input
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_driver $input
    }
}

# Flops behind one clock gate follow each other, and the gates' groups follow each other by
# their mean x, each run the other way from the one before. A chain that hops between gated
# branches on every flop needs hold buffers on most of its scan inputs, because the tree
# balances the branches only coarsely (16,900 hold buffers against 4,600 on the bank).
proc order_by_clock {flops} {
    set groups {}
    foreach flop $flops {
        set net [iterm_net [lindex $flop 0] CLK]
        dict lappend groups [expr {$net eq "" ? "" : [$net getName]}] $flop
    }
    set ranked {}
    dict for {clock members} $groups {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 1]
        }
        lappend ranked [list [expr {$sum / [llength $members]}] [lsort -integer -index 1 $members]]
    }
    set ordered {}
    set eastward 1
    foreach group [lsort -integer -index 0 $ranked] {
        set members [lindex $group 1]
        lappend ordered {*}[expr {$eastward ? $members : [lreverse $members]}]
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# Stitch by location: cut the scan flops into as many bands of equal count as there are scan
# inputs, from south to north, and chain each band from west to east by clock gate. The band at the k-th
# scan input from the south gets that input, and its chain ends on the scan output of the
# same index. Scan flops have only QN, so every chain inverts from one flop to the next.
proc scan_stitch {in_port out_port limit} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }

    set inputs {}
    for {set index 0} {[$block findBTerm "$in_port\[$index\]"] ne "NULL"} {incr index} {
        set bterm [$block findBTerm "$in_port\[$index\]"]
        lappend inputs [list $index [[[lindex [$bterm getBPins] 0] getBBox] yMin]]
    }
    set chains [llength $inputs]
    if {$chains == 0} {
        error "scan stitch: no port $in_port\[0\]"
    }
    set length [expr {int(ceil(double([llength $flops]) / $chains))}]
    if {$length > $limit} {
        error "scan stitch: [llength $flops] flops need chains of $length, over the limit of $limit"
    }

    set flops [lsort -integer -index 2 $flops]
    set inputs [lsort -integer -index 1 $inputs]
    set lengths {}
    for {set band 0} {$band < $chains} {incr band} {
        set index [lindex $inputs $band 0]
        set members [order_by_clock [lrange $flops [expr {$band * $length}] [expr {($band + 1) * $length - 1}]]]
        set previous [port_net "$in_port\[$index\]"]
        foreach member $members {
            set inst [lindex $member 0]
            [$inst findITerm SI] connect $previous
            set previous [iterm_net $inst QN]
            if {$previous eq ""} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The netlist ties the scan output low through a port buffer, which goes.
        set out_bterm [$block findBTerm "$out_port\[$index\]"]
        set old_net [$out_bterm getNet]
        $out_bterm disconnect
        if {$old_net ne "NULL" && $old_net ne ""} {
            remove_dead_driver $old_net
        }
        $out_bterm connect $previous
        lappend lengths [llength $members]
    }
    puts "scan stitch: [llength $flops] flops in $chains chains of [join [lsort -integer -unique $lengths] { or }]"
}
