# Holds a placed or routed level and its flow settings to the specification's floorplan,
# scan and threshold targets. Prints one line a check and exits 1 on any miss.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
read_views {slow}
read_db $::env(INPUT_DB)
read_constraints

# targets of the specification
set target_utilization_pct 62.0
set max_channel 12.0
set max_chain 1500
set max_slvt_pct 25.0
set top_layers {l2p_bank M6 l2p M7}

# The outline takes the synthesized cell area times the growth of one routed bank (1.30)
# for scan, the clock tree and repair. That growth ranged from 8 to 24% between runs, which
# moves a bank by about 3 points either way, placed or routed, so a partition passes from
# 58% to 66%.
set utilization_tolerance 4.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set is_top [expr {[info exists block_masters] && [llength $block_masters] > 0}]
set failed 0

proc judge {check ok text} {
    global failed
    if {$ok} {
        puts "pass $check: $text"
    } else {
        puts "FAIL $check: $text"
        incr failed
    }
}

proc micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set macros {}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {$is_top && [[$inst getMaster] getName] in $block_masters} {
            lappend banks $inst
        }
    }
}

# utilization
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
judge settings_utilization [expr {abs(100.0 * $target_utilization - $target_utilization_pct) < 0.01}] \
    "the flow aims at [format %.0f [expr {100.0 * $target_utilization}]]%, the specification at [format %.0f $target_utilization_pct]%"
if {$is_top} {
    set ratio [expr {double([$die dy]) / [$die dx]}]
    judge outline [expr {$ratio > 1.8 && $ratio < 2.2}] \
        [format "die %.1f x %.1f um, %.2f times as tall as wide" [micron [$die dx]] [micron [$die dy]] $ratio]
    puts [format "note utilization: %.1f%% of the core with the banks, which have their own target" $utilization]
} else {
    judge utilization [expr {abs($utilization - $target_utilization_pct) <= $utilization_tolerance}] \
        [format "%.1f%% of the core, target %.0f%% within %.0f points" $utilization $target_utilization_pct $utilization_tolerance]
}

# threshold flavours of the level's own cells, without fill, decap and taps
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}
set slvt_pct [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 100.0}]
judge slvt [expr {$cells > 0 && $slvt_pct <= $max_slvt_pct}] \
    [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt_cells $cells $slvt_pct $max_slvt_pct]

# channels between banks
if {$is_top} {
    judge settings_channel [expr {$bank_channel <= $max_channel}] "the flow plans channels of $bank_channel um"
    set column [lsort -integer -index 1 [lmap bank $banks { list $bank [[$bank getBBox] yMin] }]]
    set widest 0.0
    for {set index 1} {$index < [llength $column]} {incr index} {
        set below [[lindex $column [expr {$index - 1}] 0] getBBox]
        set above [[lindex $column $index 0] getBBox]
        set widest [expr {max($widest, [micron [expr {[$above yMin] - [$below yMax]}]])}]
    }
    judge channels [expr {[llength $banks] == 4 && $widest <= $max_channel}] \
        [format "%d banks in one column, widest channel %.2f um" [llength $banks] $widest]
}

# keep-outs
# No row may reach into a macro's halo, so that no cell or tap stands there.
set crowded {}
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
    set right [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
    set bottom [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
    set top [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
            lappend crowded [$inst getName]
            break
        }
    }
}
judge halos [expr {[llength $macros] > 0 && [llength $crowded] == 0}] \
    "[llength $macros] macros, [llength $crowded] with rows in their halo of $macro_halo_x x $macro_halo_y um [lrange $crowded 0 2]"

# pin sides
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] <= [$die xMin]} { lappend edges west }
        if {[$box xMax] >= [$die xMax]} { lappend edges east }
        if {[$box yMax] >= [$die yMax]} { lappend edges north }
        if {[$box yMin] <= [$die yMin]} { lappend edges south }
    }
    return [lsort -unique $edges]
}

set wrong {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set name [$bterm getName]
    if {$is_top} {
        set expected {}
        dict for {edge patterns} $pin_edges {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set expected $edge
                }
            }
        }
    } else {
        set expected [dict get {INPUT west OUTPUT east INOUT none} [$bterm getIoType]]
    }
    if {[pin_edge $bterm] ne $expected} {
        lappend wrong "$name ([pin_edge $bterm], not $expected)"
    }
}
judge pin_sides [expr {[llength $wrong] == 0}] "$ports ports, [llength $wrong] on the wrong edge [lrange $wrong 0 2]"

# The bank's abstract must keep its inputs west and outputs east where it stands.
if {$is_top} {
    set wrong {}
    foreach bank $banks {
        set box [$bank getBBox]
        foreach iterm [$bank getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            set side [expr {[$pin xMin] <= [$box xMin] ? "west" : ([$pin xMax] >= [$box xMax] ? "east" : "inside")}]
            set expected [dict get {INPUT west OUTPUT east INOUT none} [$iterm getIoType]]
            if {$side ne $expected} {
                lappend wrong "[$bank getName]/[[$iterm getMTerm] getName] ($side)"
            }
        }
    }
    judge bank_pins [expr {[llength $banks] > 0 && [llength $wrong] == 0}] \
        "bank inputs west and outputs east, [llength $wrong] misplaced [lrange $wrong 0 2]"
}

# macro orientation
# Banks stand in R0 and the version tables as the settings place them. The macro row runs
# west to east as planned: a pair is mirrored, its west macro in MY and its east one in
# R0, and a single is in R0.
set wrong {}
set row {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$is_top && ($master in $block_masters || $master in $table_masters)} {
        set planned [expr {$master in $block_masters ? "R0" : $table_orientation}]
        if {[$inst getOrient] ne $planned} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    } else {
        lappend row [list $inst [[$inst getBBox] xMin]]
    }
}
set row [lmap entry [lsort -integer -index 1 $row] { lindex $entry 0 }]
set expected {}
foreach group $macro_row {
    lassign $group master layout
    if {$layout eq "pair"} {
        lappend expected [list $master MY] [list $master R0]
    } else {
        lappend expected [list $master R0]
    }
}
if {[llength $row] != [llength $expected]} {
    lappend wrong "[llength $row] macros in the row, [llength $expected] planned"
} else {
    foreach inst $row plan $expected {
        lassign $plan master orientation
        if {[[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orientation} {
            lappend wrong "[$inst getName] [[$inst getMaster] getName] [$inst getOrient], planned $master $orientation"
        }
    }
}
judge macro_orientation [expr {[llength $wrong] == 0}] \
    "[llength $macros] macros, [llength $wrong] off plan [lrange $wrong 0 2]"

# scan chains
# Each chain is traced from its scan input through the SI pins, across any buffers and
# inverters that repair put on it, to its scan output. At the top, a bank port in the way
# ends the trace, and the chain must leave the same bank on the scan output of its index.
set flop_clock [dict create]
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -cells] {
        dict set flop_clock [[sta::sta_to_db_inst $register] getName] [get_name $clock]
    }
}

proc chain_sinks {net} {
    set sinks {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" || [[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

set chained {}
set chain_count 0
set chain_misses {}
set longest 0
set clock_chains [dict create]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    incr chain_count
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {$net ne "NULL" && $end eq ""} {
        set sinks [lmap sink [chain_sinks $net] {
            expr {[string match *dbBTerm* $sink] ? ([string match scan_out* [$sink getName]] ? $sink : [continue]) :
                ([[$sink getMTerm] getName] eq "SI" || [string match scan_in* [[$sink getMTerm] getName]] ? $sink : [continue])}
        }]
        if {[llength $sinks] != 1} {
            set end "forks or breaks after $length flops ([llength $sinks] scan sinks)"
            break
        }
        set sink [lindex $sinks 0]
        if {[string match *dbBTerm* $sink]} {
            set end [$sink getName]
        } elseif {[[[$sink getInst] getMaster] isBlock]} {
            set bank [$sink getInst]
            set out_name [string map {scan_in scan_out} [[$sink getMTerm] getName]]
            set out_net [[$bank findITerm $out_name] getNet]
            set outputs [lmap sink [chain_sinks $out_net] { expr {[string match *dbBTerm* $sink] && [string match scan_out* [$sink getName]] ? [$sink getName] : [continue]} }]
            if {$outputs ne [list "scan_out\[$index\]"]} {
                set end "bank [$bank getName] without scan_out\[$index\]"
            } else {
                set end "scan_out\[$index\]"
                set clocks bank
            }
        } else {
            set inst [$sink getInst]
            if {$inst in $chained} {
                set end "a loop at [$inst getName]"
                break
            }
            lappend chained $inst
            incr length
            set last [$inst getName]
            lappend clocks [expr {[dict exists $flop_clock $last] ? [dict get $flop_clock $last] : "none"}]
            set net [[$inst findITerm QN] getNet]
        }
    }
    set clocks [lsort -unique $clocks]
    set longest [expr {max($longest, $length)}]
    if {$end ne "scan_out\[$index\]"} {
        lappend chain_misses "chain $index ends at $end"
    } elseif {$length > $max_chain} {
        lappend chain_misses "chain $index holds $length flops"
    } elseif {[llength $clocks] != 1 || $clocks eq "none"} {
        lappend chain_misses "chain $index runs on [join $clocks {, }]"
    } elseif {[string match *stage1* $last]} {
        lappend chain_misses "chain $index ends on the synchronizer stage $last"
    }
    dict lappend clock_chains [lindex $clocks 0] $index
}
judge chains [expr {$chain_count > 0 && [llength $chain_misses] == 0}] \
    "$chain_count chains, the longest of the level's own $longest flops, [llength $chain_misses] misses [lrange $chain_misses 0 2]"

if {$is_top} {
    set counts [list bank [llength [dict get $clock_chains bank]] clk_core [llength [dict get $clock_chains clk_core]] \
        clk_mem [llength [dict get $clock_chains clk_mem]]]
    judge chain_count [expr {$counts eq [list bank $bank_chains clk_core $core_chains clk_mem $mem_chains]}] \
        "chains by clock: $counts"
    judge settings_chain [expr {$max_chain_length <= $max_chain}] "the flow cuts chains of at most $max_chain_length"
} else {
    judge settings_chain [expr {$scan_chain_limit <= $max_chain}] "the flow cuts chains of at most $scan_chain_limit"
}

# Only the reset synchronizers may stay off the chains.
set off {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] || $inst in $chained} {
        continue
    }
    set name [$inst getName]
    set skipped 0
    foreach pattern $scan_skip {
        if {[string match $pattern $name]} {
            set skipped 1
        }
    }
    if {!$skipped} {
        lappend off $name
    }
}
judge flops_on_chains [expr {[llength $off] == 0}] \
    "[llength $chained] flops on chains, [llength $off] others off them [lrange $off 0 2]"

# routing layers
regexp {^M(\d+)-M(\d+)$} $signal_layers -> low high
set allowed [string range [dict get $top_layers $design] 1 end]
judge settings_layers [expr {$high == $allowed && [regexp {^M\d+-M(\d+)$} $clock_layers -> clock_high] && $clock_high <= $allowed}] \
    "signals on $signal_layers, clocks on $clock_layers, the specification's top layer M$allowed"
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            regexp {^M(\d+)$} [[$box getTechLayer] getName] -> level
            if {[$bterm getSigType] ni {POWER GROUND} && $level > $allowed} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
judge pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above M$allowed [lrange $high_pins 0 2]"

puts "$design targets: [expr {$failed ? "$failed checks failed" : "all checks passed"}]"
exit [expr {$failed ? 1 : 0}]
