source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
set_thread_count $thread_count

# One corner a session, so that each view keeps its own clock-to-output.
set view $::env(VIEW_CORNER)
set corner [dict get {ss slow tt typical ff fast lef slow} $view]
load_design [list $corner]

# The port drivers stay out of the views, or the clock port's driver would add to every arc.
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

# The parasitics are the finish stage's extraction of the routed DEF.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
} else {
    read_spef $results/$design.spef
    write_timing_model -library_name ${design}_$view $results/${design}_$view.lib
}
