source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(ECO_DIR)/common.tcl

load_design $corners
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# cells that the replace and repair stages changed
set touched [dict create]
foreach stage {replace repair} {
    set in [open $results/$stage.touched]
    foreach name [split [string trim [read $in]] \n] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set touched $name $inst
        }
    }
    close $in
}

# The incremental router only sees the edits of its own session, so each changed cell is
# moved off its place and back, which marks its nets for routing. Macros stay, and a new
# buffer marks their changed nets.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set nets [dict create]
dict for {name inst} $touched {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $inst setLocation $x $y
    }
    foreach net [signal_nets $inst] {
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route: [dict size $touched] cells changed, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}[hook_args detailed_route]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
run_hook finish
save_design
write_verilog $results/$design.v
write_verilog -include_pwr_gnd $results/${design}_power.v
write_sdc $results/$design.sdc
drt::check_drc -output_file $reports/finish_drc.rpt

extract_from_def $design
report_stage route
