source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
set_thread_count 1

set view $::env(VIEW_CORNER)
load_design [list [dict get {ss slow tt typical ff fast} $view]]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Each clock pin's latency is taken midway between its early and late arrival, which
# differ by the derates. Kit flops, SRAM and register file macros and hardened blocks
# are kept apart.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set groups [dict create flops {} macros {} blocks {}]
    foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        set group [expr {[$master getName] in [block_masters] ? "blocks" : [$master isBlock] ? "macros" : "flops"}]
        dict lappend groups $group [list $early $late]
    }
    dict for {group arrivals} $groups {
        if {[llength $arrivals] == 0} {
            continue
        }
        set middles [lmap arrival $arrivals { expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0} }]
        set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
        set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]]
        set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]
        puts [format "latency %s %s %s %s, %d pins: early %.1f ps, mean %.1f ps, late %.1f ps" \
            $design $clock_name [string toupper $view] $group [llength $arrivals] $earliest $mean $latest]
    }
}
