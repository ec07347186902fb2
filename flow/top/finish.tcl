source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
set_thread_count $thread_count

load_design $corners
set block [ord::get_db_block]

# lefs of this level, as the extraction reads them
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $layout_vts {
    lappend lefs $platform/lef/asap7sc7p5t_28_[string trimright $vt VT]_1x_220121a.lef
}
foreach macro [concat $macro_masters $block_masters] {
    lappend lefs [expr {$macro in $block_masters ? "[file dirname $results]/$macro/$macro.lef" : "$platform/lef/$macro.lef"}]
}

proc extract_from_def {name} {
    write_def $::results/$name.def
    exec env EXTRACT_LEFS=$::lefs EXTRACT_DEF=$::results/$name.def EXTRACT_SPEF=$::results/$name.spef \
        PLATFORM_DIR=$::platform $::env(OPENROAD) -no_splash -exit $::env(FLOW_DIR)/extract.tcl \
        >& $::results/logs/extract_$name.log
    foreach corner $::corners {
        read_spef -corner $corner $::results/$name.spef
    }
}

# ECO on the routed wires
# The repair sees the wires as sign-off extracts them. Cells that the repair leaves alone
# are locked through the legalisation, and only the nets of new, resized or moved cells
# are routed again.
extract_from_def eco_in
# the port reference is taken on the extracted wires
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage eco_in

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

global_route -start_incremental
# The far ends of the crossings broke the slew limit by up to 560 ps on these wires.
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
# Flat timing, which sees each bank's own wires and tree, read hold into the banks' inputs up
# to 20 ps worse than the banks' timing views, so those paths are repaired with more margin.
set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $block_masters 0]" *] -filter "is_clock"]
set_clock_uncertainty -hold $eco_bank_hold_uncertainty $bank_clock_pins
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
unset_clock_uncertainty -hold $bank_clock_pins

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [$inst getMaster]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}[hook_args detailed_route]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
run_hook finish
save_design
write_def $results/$design.def
write_verilog $results/$design.v
write_verilog -include_pwr_gnd $results/${design}_power.v
write_sdc $results/$design.sdc
drt::check_drc -output_file $reports/finish_drc.rpt

extract_from_def $design
report_stage finish
