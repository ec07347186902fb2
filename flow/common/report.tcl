proc core_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {100.0 * $used / $core_area}]
}

proc slack_or_none {args} {
    if {[llength [all_clocks]] == 0} {
        return -
    }
    return [format %.1f [worst_slack {*}$args]]
}

# One line a stage in stages.tsv, and the worst paths in the stage's own report.
proc report_stage {stage} {
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    set row [list $stage [format %.0f $seconds] [format %.1f [core_utilization]] \
        [llength [[ord::get_db_block] getInsts]]]
    foreach corner $::corners {
        lappend row [slack_or_none -max -corner $corner] [slack_or_none -min -corner $corner]
    }
    lappend row [expr {[llength [all_clocks]] ? [format %.0f [total_negative_slack -max]] : "-"}]

    set summary $::reports/stages.tsv
    if {![file exists $summary]} {
        set header {stage seconds utilization_pct instances}
        foreach corner $::corners {
            lappend header setup_${corner}_ps hold_${corner}_ps
        }
        lappend header setup_tns_ps
        set out [open $summary w]
        puts $out [join $header \t]
        close $out
    }
    set out [open $summary a]
    puts $out [join $row \t]
    close $out
    puts "stage $stage: [join $row { }]"

    if {[llength [all_clocks]] > 0} {
        set out [open $::reports/$stage.rpt w]
        with_output_to_variable text { report_design_area }
        puts $out $text
        foreach corner $::corners {
            foreach delay {max min} {
                with_output_to_variable text {
                    report_checks -path_delay $delay -corner $corner -format full_clock_expanded -digits 1
                }
                puts $out $text
            }
        }
        with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
        puts $out $text
        close $out
    }
}

# Extracted wires for the reports. The SPEF is read back once for each corner, since the
# timer sees extraction only through it.
proc time_extracted {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
