set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set bank_netlist $::env(BANK_NETLIST)
set bank_spef $::env(BANK_SPEF)
set sdc_file $::env(SDC_FILE)

proc fail {message} {
    puts "FAIL flat timing $::mode $::corner: $message"
    exit 1
}

foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $report_dir/liberty

# cell views
# An ICG clock arc with a when condition passes no edge in OpenSTA once scan_en holds the
# test enable at 1, which leaves every gated register untimed in shift mode. The SEQ views
# are read from a copy without that condition, as sign-off reads them.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set view [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
        if {$group eq "SEQ"} {
            set in [open $view]
            set text [read $in]
            close $in
            if {[regsub -all {\n *when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
                fail "no clock gate condition found in $view"
            }
            set view $report_dir/liberty/[file tail $view]
            set out [open $view w]
            puts -nonewline $out $text
            close $out
        }
        read_liberty $view
    }
}

# macro views
# The SRAM and register file views are typical only and stand for both corners.
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists and parasitics
read_verilog $bank_netlist
read_verilog $top_netlist
link_design l2p

set banks [get_cells -filter "ref_name == l2p_bank" *]
if {[llength $banks] != 4} {
    fail "[llength $banks] bank instances in $top_netlist, not 4"
}
foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_spef
}
read_spef $top_spef

# bank clock entries
# Sign-off times the top with the banks as abstracts, so its port delays count from the mean
# clock arrival at the top's own registers. The clock is cut at each bank's entry while the
# constraints are read, so that the banks' registers stay out of that mean here too.
set bank_clock_pins {}
foreach bank $banks {
    foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $bank]/clk_core] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
            lappend bank_clock_pins $pin
        }
    }
}
if {[llength $bank_clock_pins] < 4} {
    fail "[llength $bank_clock_pins] clock entry pins found in the banks"
}
set_disable_timing $bank_clock_pins

# constraints
# They are read as sign-off reads them, after the parasitics, with the tree built and the
# mode and corner in the environment.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow FF fast} $corner]] {
    set ::$name $value
    set ::env($name) $value
}
read_sdc $sdc_file
foreach clock [all_clocks] {
    puts [format "port reference of %s: %.1f ps, the mean arrival at the top's registers" \
        [get_name $clock] [mean_clock_arrival $clock]]
}
unset_disable_timing $bank_clock_pins

# Every SRAM and register file view is typical only, so their arcs take twice the cells'
# derate at both levels, as in each level's own constraints.
set memories [get_lib_cells [lmap macro $::env(MACROS) { string cat */ $macro }]]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Every driver with a load must be annotated, or its delay is a guess. Drivers of
# dangling nets (unused adder and SRAM outputs) have no parasitics, and nets through the
# bank pins are annotated in two parts.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set list [open $report_dir/unannotated_${mode}_$corner.txt w]
puts $list $annotation
close $list
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> count pins partial]} {
    fail "the parasitic annotation report cannot be read"
}
set unannotated {}
foreach name [split [string trim $pins] \n] {
    set name [string trim $name]
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        lappend unannotated $name
        continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend unannotated $name
    }
}
puts "$count drivers without parasitics, [llength $unannotated] of them with loads [lrange $unannotated 0 4]"
puts "$partial drivers with partial parasitics"

# A net that crosses a bank's edge has one part in the top's parasitics and one in the
# bank's. A reader that keeps only one part times the driver without the other part's
# wire: on the build of commit e06efbc one such reader saw 4,312 partial drivers and read
# a fill input of bank 3 with 1.1 of its 24.9 fF, 54 ps of hold short of the full net.
# Every part must be read.
set failed [expr {[llength $unannotated] > 0 || $partial > 0}]

# worst paths
set figures {}
foreach {check path_type} {setup max hold min} {
    report_checks -path_delay $path_type -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
        -digits 1 > $report_dir/${mode}_${corner}_$check.rpt
    with_output_to_variable ends [list report_checks -path_delay $path_type -group_path_count 5 \
        -sort_by_slack -format end -digits 1]
    puts $ends
    with_output_to_variable tns [list report_tns -$path_type -digits 1]
    set slack [worst_slack -$path_type]
    if {![regexp {\((MET|VIOLATED)\)} $ends] || ![regexp {tns \S+ (-?[0-9.]+)} $tns -> total] || abs($slack) > 1e6} {
        fail "no $check paths were reported"
    }
    set violations [sta::endpoint_violation_count $path_type]
    puts [format "%s worst %.1f ps, TNS %.1f ps, %d endpoints below zero" $check $slack $total $violations]
    lappend figures [format "%s %.1f ps" $check $slack]
    if {$slack < 0} {
        set failed 1
    }
}

puts [format "%s flat timing %s %s: %s, %d loaded drivers without parasitics, %d with partial parasitics" \
    [expr {$failed ? "FAIL" : "pass"}] $mode $corner [join $figures ", "] [llength $unannotated] $partial]
exit $failed
