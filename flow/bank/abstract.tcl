source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl

# One corner a run: with several loaded, every view takes the slow clock-to-output.
set view $::env(VIEW_CORNER)
set corner [dict get {ss slow tt typical ff fast lef slow} $view]
set corners [list $corner]
load_design $corners

# The views come from the SDC without its driving cells, which would count the clock
# port's driver into every arc.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set plain_sdc $results/${design}_abstract_$view.sdc
set sdc_out [open $plain_sdc w]
foreach line [split $sdc_text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_out
set ::clock_tree_built 1
read_constraints $plain_sdc
set_propagated_clock [all_clocks]

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
} else {
    read_spef $results/$design.spef
    write_timing_model -library_name ${design}_$view $results/${design}_$view.lib
}
