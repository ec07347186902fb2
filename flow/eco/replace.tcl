source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(ECO_DIR)/common.tcl

load_design $corners
set block [ord::get_db_block]

# replacements from the Liberty functions
set cell_map_file $results/cell_map.tcl
exec $::env(PYTHON) $::env(ECO_SCRIPTS)/eco_cell_map.py --baseline-platform $::env(BASELINE_PLATFORM_DIR) \
    --platform $platform --dont-use {*}$layout_dont_use --output $cell_map_file > $reports/cell_map.txt
source $cell_map_file
set replacements [dict create]
foreach row $eco_cell_map {
    dict set replacements [lindex $row 0] [lrange $row 1 end]
}

# fill goes back once the changed nets are routed
set fill_masters {}
foreach cell $fill_cells {
    lappend fill_masters [[ord::get_db] findMaster $cell]
}
foreach inst [$block getInsts] {
    if {[$inst getMaster] in $fill_masters} {
        odb::dbInst_destroy $inst
    }
}

set before [snapshot_instances]

# banned cells
# The first new cell takes the banned cell's name and place. Where a second cell is
# needed, the first drives it through a new net, and the second drives the old output
# net, so the loads keep their net.
set remastered 0
set added 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $replacements $old_master]} {
        continue
    }
    lassign [dict get $replacements $old_master] first first_inputs second second_inputs
    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]

    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set output_net [dict get $nets [pin_of_type [$inst getMaster] OUTPUT]]
    odb::dbInst_destroy $inst

    if {$second ne ""} {
        dict set nets - [odb::dbNet_create $block ${name}_eco_net]
    }
    set cells [list $first $first_inputs $name]
    if {$second ne ""} {
        lappend cells $second $second_inputs ${name}_eco_driver
    }
    foreach {master_name inputs cell_name} $cells {
        set master [[ord::get_db] findMaster $master_name]
        set cell [odb::dbInst_create $block $master $cell_name]
        $cell setOrient $orientation
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        foreach {pin source} $inputs {
            if {[dict exists $nets $source]} {
                [$cell findITerm $pin] connect [dict get $nets $source]
            }
        }
        set driven [expr {$cell_name eq $name && $second ne "" ? [dict get $nets -] : $output_net}]
        [$cell findITerm [pin_of_type $master OUTPUT]] connect $driven
    }
    incr remastered
    if {$second ne ""} {
        incr added
    }
}
global_connect
puts "replace: $remastered cells remastered, $added cells added"

legalize_changed $before
write_touched $before $results/replace.touched

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $replacements [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    puts "FAIL: $left banned cells are left"
    exit 1
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage replace
save_design
