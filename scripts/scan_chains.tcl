source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
set_thread_count 1

load_design slow
read_constraints
set block [ord::get_db_block]

# clock of each register
set flop_clock [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach register [all_registers -clock $clock_name -cells] {
        dict set flop_clock [[sta::sta_to_db_inst $register] getName] $clock_name
    }
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc bus_index {name base} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name_base index] && $name_base eq $base} {
        return $index
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# The scan loads of a net, each as {kind object inversions}, through the buffers and
# inverters that repair put on the path. A load is a scan flop's SI, a block's scan input
# or a scan output port.
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [bus_index [$bterm getName] $::scan_out_port] ne ""} {
            lappend loads [list port $bterm 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[bus_index $pin $::scan_in_port] ne ""} {
                lappend loads [list block $iterm 0]
            }
        } elseif {[string match SDF* [$master getName]]} {
            if {$pin eq "SI"} {
                lappend loads [list flop $inst 0]
            }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
            set next [output_net $inst]
            if {$next ne ""} {
                foreach load [scan_loads $next] {
                    lset load 2 [expr {[lindex $load 2] + [string match *INV $kind]}]
                    lappend loads $load
                }
            }
        }
    }
    return $loads
}

# chains of the hardened block, as its own run of this script wrote them
set block_chains [dict create]
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
    set in [open $::env(BLOCK_CHAINS)]
    while {[gets $in line] >= 0} {
        switch [lindex $line 0] {
            chain {
                set fields [lrange $line 1 end]
                set current [dict get $fields index]
                dict set block_chains $current clock [dict get $fields clock]
                dict set block_chains $current inverted [dict get $fields inverted]
                dict set block_chains $current flops {}
            }
            flop {
                dict with block_chains $current {
                    lappend flops [list [lindex $line 2] [lindex $line 3]]
                }
            }
        }
    }
    close $in
}

# walk each chain from its scan input
set inputs {}
foreach bterm [$block getBTerms] {
    set index [bus_index [$bterm getName] $scan_in_port]
    if {$index ne ""} {
        lappend inputs [list $index $bterm]
    }
}
if {[llength $inputs] == 0} {
    error "scan chains: no port $scan_in_port\[0\]"
}

set seen [dict create]
set chains {}
foreach input [lsort -integer -index 0 $inputs] {
    lassign $input index bterm
    set net [$bterm getNet]
    set inverted 0
    set flops {}
    set clocks {}
    while {1} {
        if {$net eq "NULL" || $net eq ""} {
            error "scan chains: chain $index is open after [llength $flops] flops"
        }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan chains: chain $index has [llength $loads] scan loads on net [$net getName]"
        }
        lassign [lindex $loads 0] kind object inversions
        set inverted [expr {($inverted + $inversions) % 2}]
        if {$kind eq "port"} {
            set out_name [$object getName]
            break
        }
        if {$kind eq "flop"} {
            set name [$object getName]
            if {[dict exists $seen $name]} {
                error "scan chains: $name is on chains [dict get $seen $name] and $index"
            }
            dict set seen $name $index
            lappend flops [list [plain_name $name] $inverted]
            lappend clocks [expr {[dict exists $flop_clock $name] ? [dict get $flop_clock $name] : "-"}]
            # the scan flops have only QN
            set inverted [expr {1 - $inverted}]
            set net [[$object findITerm QN] getNet]
            continue
        }

        # a chain of the hardened block
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        set block_index [bus_index $pin $scan_in_port]
        if {![dict exists $block_chains $block_index]} {
            error "scan chains: no chain $block_index of [[$inst getMaster] getName] in BLOCK_CHAINS"
        }
        set prefix [plain_name [$inst getName]]/
        foreach flop [dict get $block_chains $block_index flops] {
            lassign $flop name flop_inverted
            lappend flops [list $prefix$name [expr {$inverted ^ $flop_inverted}]]
        }
        lappend clocks [dict get $block_chains $block_index clock]
        set inverted [expr {$inverted ^ [dict get $block_chains $block_index inverted]}]
        set net [[$inst findITerm "$scan_out_port\[$block_index\]"] getNet]
    }
    set clocks [lsort -unique $clocks]
    lappend chains [list $index [$bterm getName] $out_name [join $clocks ,] $inverted $flops]
}

# every scan flop of this level on exactly one chain
set off {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
        lappend off [$inst getName]
    }
}
if {[llength $off] > 0} {
    error "scan chains: [llength $off] scan flops on no chain, such as [lrange $off 0 4]"
}

set out [open $::env(CHAINS_FILE) w]
set lengths {}
foreach chain $chains {
    lassign $chain index in_name out_name clocks inverted flops
    puts $out "chain index $index in $in_name out $out_name clock $clocks length [llength $flops] inverted $inverted"
    set position 0
    foreach flop $flops {
        puts $out "flop $position [join $flop { }]"
        incr position
    }
    lappend lengths [llength $flops]
}
close $out
set lengths [lsort -integer $lengths]
puts "scan chains: [llength $chains] chains, [tcl::mathop::+ {*}$lengths] flops, lengths [lindex $lengths 0] to [lindex $lengths end]"
