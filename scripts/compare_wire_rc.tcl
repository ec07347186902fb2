source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
set_thread_count 2

read_views slow
read_def $::env(COMPARE_DEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Each line names a net, its longest run on one layer and its routed length. Nets driven
# from a port have no driver pin to time from and are left out.
set nets {}
set runs [dict create]
set lengths [dict create]
set listing [open $::env(COMPARE_NETS)]
foreach line [split [read $listing] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name run length
    set net [get_nets $name]
    if {[llength [get_pins -of_objects $net -filter "direction == output"]] == 1} {
        lappend nets $net
        dict set runs [get_full_name $net] $run
        dict set lengths [get_full_name $net] $length
    } else {
        puts "left out $name"
    }
}
close $listing
if {[llength $nets] == 0} {
    error "no net of $::env(COMPARE_NETS) to compare"
}

# wire capacitance, and the delay and slew at the slowest load
proc measure {model} {
    foreach net $::nets {
        with_output_to_variable text { report_net -digits 4 $net }
        if {![regexp {Wire capacitance: ([-0-9.e]+)} $text -> wire_cap]} {
            error "no wire capacitance for [get_full_name $net]"
        }
        # Loads that no path reaches have no arrival and are skipped.
        set start [get_property [get_pins -of_objects $net -filter "direction == output"] arrival_max]
        set delay 0
        set slew 0
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set arrival [get_property $load arrival_max]
            if {abs($start) < 1e9 && abs($arrival) < 1e9} {
                set delay [expr {max($delay, $arrival - $start)}]
            }
            set slew [expr {max($slew, [get_property $load slew_max])}]
        }
        dict set ::measured [get_full_name $net] $model [format "%.3f %.1f %.1f" $wire_cap $delay $slew]
    }
}

set measured [dict create]

# The router keeps nets that have wires, so the detailed routes are taken out first. The
# extraction is read from its SPEF, which needs none of them.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# estimates with the platform's values, as the flow has them
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route
estimate_parasitics -placement
measure platform_placement
estimate_parasitics -global_routing
measure platform_global

# estimates with the fitted values
source $::env(COMPARE_RC)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
measure fitted_placement
estimate_parasitics -global_routing
measure fitted_global

# extraction
read_spef $::env(COMPARE_SPEF)
measure extracted

set models {platform_placement platform_global fitted_placement fitted_global extracted}
set report [open $::env(COMPARE_REPORT) w]
puts $report "net\tmodel\twire_cap_ff\tdelay_ps\tslew_ps"
dict for {name values} $measured {
    foreach model $models {
        puts $report "$name\t$model\t[join [dict get $values $model] \t]"
    }
}

# extraction over estimate
# A net over the slew limit in the extraction is seen by an estimate that reads over the
# limit less a margin, in percent. Runs of straight_run um or more on one layer cross a
# bank in a channel, where no buffer can stand, and are counted apart.
set straight_run 240
set slew_limit 320
proc quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}
puts $report ""
set margins {0 15 30}
set header {model nets cap_median delay_median slew_median slew_p90 over_limit_extracted}
foreach margin $margins {
    lappend header seen_at_margin_$margin
}
puts $report [join $header \t]
foreach group {all straight other} {
    foreach model [lrange $models 0 end-1] {
        set ratios {{} {} {}}
        set over_extracted 0
        set seen [lrepeat [llength $margins] 0]
        dict for {name values} $measured {
            set run [dict get $runs $name]
            if {($group eq "straight" && $run < $straight_run) || ($group eq "other" && $run >= $straight_run)} {
                continue
            }
            set extracted [dict get $values extracted]
            set estimate [dict get $values $model]
            foreach index {0 1 2} {
                if {[lindex $estimate $index] > 0} {
                    set ratio [expr {[lindex $extracted $index] / [lindex $estimate $index]}]
                    lset ratios $index [concat [lindex $ratios $index] $ratio]
                }
            }
            if {[lindex $extracted 2] > $slew_limit} {
                incr over_extracted
                foreach margin $margins index [lsearch -all $margins *] {
                    if {[lindex $estimate 2] > $slew_limit * (100 - $margin) / 100.0} {
                        lset seen $index [expr {[lindex $seen $index] + 1}]
                    }
                }
            }
        }
        if {[llength [lindex $ratios 0]] == 0} {
            continue
        }
        set line [list "$group $model" [llength [lindex $ratios 0]]]
        foreach list $ratios {
            lappend line [format %.2f [quantile $list 0.5]]
        }
        lappend line [format %.2f [quantile [lindex $ratios 2] 0.9]] $over_extracted {*}$seen
        puts $report [join $line \t]
        puts [join $line \t]
    }
}

# Routed length over the length that the placement estimate takes, which is its wire
# capacitance over the platform's signal capacitance per um.
set rc [open $platform/setRC.tcl]
regexp -line {^\s*set_wire_rc\s+-signal\s.*-capacitance\s+(\S+)} [read $rc] -> signal_cap
close $rc
set detours {}
dict for {name values} $measured {
    set placed [expr {[lindex [dict get $values platform_placement] 0] / $signal_cap}]
    if {$placed > 0} {
        lappend detours [expr {[dict get $lengths $name] / $placed}]
    }
}
set line [format "routed over placed length: median %.2f, 90%% %.2f" [quantile $detours 0.5] [quantile $detours 0.9]]
puts $report $line
puts $line
close $report
