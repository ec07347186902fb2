set corner $::env(CORNER)
set check [dict get {SS setup FF hold} $corner]
set platform $::env(PLATFORM_DIR)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set bank_netlist $::env(BANK_NETLIST)
set bank_spef $::env(BANK_SPEF)

foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef $::env(SDC_FILE)] {
    if {![file readable $file]} {
        puts "FAIL flat timing: cannot read $file"
        exit 1
    }
}

# cell and macro views
# The SRAM views are typical only and stand for both corners.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists and parasitics
read_verilog $bank_netlist
read_verilog $top_netlist
link_design l2p

set banks [get_cells -filter "ref_name == l2p_bank" *]
if {[llength $banks] != 4} {
    puts "FAIL flat timing: [llength $banks] bank instances in $top_netlist, not 4"
    exit 1
}
foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_spef
}
read_spef $top_spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Every driver with a load must be annotated, or its delay is a guess. Drivers of
# dangling nets (unused adder and SRAM outputs) have no parasitics, and nets through the
# bank pins are annotated in two parts.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set list [open $::env(REPORT_DIR)/unannotated_$corner.txt w]
puts $list $annotation
close $list
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> count pins partial]} {
    puts "FAIL flat timing: the parasitic annotation report cannot be read"
    exit 1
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

# worst paths
set path_type [dict get {setup max hold min} $check]
report_checks -path_delay $path_type -group_path_count 3 -fields {slew cap fanout} -digits 1
report_tns -$path_type -digits 1
set slack [worst_slack -$path_type]

set failed [expr {[llength $unannotated] > 0 || $slack < 0}]
puts [format "%s flat timing at %s: worst %s slack %.1f ps, %d loaded drivers without parasitics" \
    [expr {$failed ? "FAIL" : "pass"}] $corner $check $slack [llength $unannotated]]
exit $failed
