array set arg {blackbox {} macros {} resets {} vts {RVT LVT SLVT} threads 2}
array set arg $argv
file mkdir $arg(out)

# libraries
# The first file sets the time unit, so the kit's cells (ps) come before the SRAM views (ns).
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $arg(vts) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $kit_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
    }
}
foreach macro $arg(macros) {
    read_liberty $kit_lib/$macro.lib
}

# The platform bars its x1p and xp cells from synthesis. Nothing else is barred, so that
# scan flops and clock gates stay available to the later steps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# design
set_thread_count $arg(threads)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$arg(resets) ne ""} {
    set_reset_inputs $arg(resets)
}
set sources {}
foreach line [split [read [open $arg(files)]] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
if {$arg(blackbox) ne ""} {
    read_rtl -top $arg(top) -blackbox $arg(blackbox) {*}$sources
} else {
    read_rtl -top $arg(top) {*}$sources
}
link_design $arg(top)

# constraints
read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize -stages $arg(out)/stages

# results
write_netlist $arg(out)/$arg(top).v
report_results > $arg(out)/results.txt
report_cell_usage -flat > $arg(out)/cells.txt
report_checks -path_count 20 -group_path_count 5 > $arg(out)/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $arg(out)/limits.txt
