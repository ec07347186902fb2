source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
set_thread_count $thread_count

load_design $corners
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc by_name {a b} {
    expr {[lindex [lsort -dictionary [list [$a getName] [$b getName]]] 0] eq [$a getName] ? -1 : 1}
}

proc micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# macros by master
set banks {}
set tables {}
set row_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $block_masters} {
        lappend banks $inst
    } elseif {$master in $table_masters} {
        lappend tables $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend row_macros $inst
    }
}
set banks [lsort -command by_name $banks]
set tables [lsort -command by_name $tables]
if {[llength $banks] != 4} {
    error "floorplan: [llength $banks] banks in the netlist, not 4"
}

# outline from the bank column
set bank_master [[lindex $banks 0] getMaster]
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]
set column_height [expr {4 * $bank_height + 3 * $bank_channel}]
set core_width [expr {0.432 * round(($west_column + $bank_width + $east_column) / 0.432)}]
set core_height [expr {2.16 * ceil(($column_height + $north_band) / 2.16)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: banks %.2f x %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
    $bank_width $bank_height $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set bank_left [expr {0.432 * round(($core_left + $west_column) / 0.432)}]
set bank_right [expr {$bank_left + $bank_width}]

# bank column
# Stacked in name order from the south edge, all in R0 so that inputs face west.
set y $core_bottom
foreach bank $banks {
    place_macro -macro_name [$bank getName] -location [list $bank_left $y] -orientation R0 -exact
    $bank setPlacementStatus FIRM
    puts [format "bank %s at %.2f %.2f" [$bank getName] $bank_left $y]
    set y [expr {2.16 * floor(($y + $bank_height + $bank_channel) / 2.16 + 1e-6)}]
}
set column_top [expr {$y - $bank_channel}]

# version tables
set middle [expr {$core_bottom + $column_height / 2}]
set table_height 0.0
foreach table $tables {
    set table_height [expr {$table_height + [micron [[$table getMaster] getHeight]] + $back_gap}]
}
set table_bottom [expr {2.16 * round(($middle - $table_height / 2) / 2.16)}]
set y $table_bottom
foreach table $tables {
    place_macro -macro_name [$table getName] -location [list $core_left $y] -orientation $table_orientation
    $table setPlacementStatus FIRM
    set y [expr {2.16 * ceil(($y + [micron [[$table getMaster] getHeight]] + $back_gap) / 2.16)}]
}
set table_top $y

# macro row along the north edge
proc place_row_macro {inst x orientation} {
    set height [micron [[$inst getMaster] getHeight]]
    set y [expr {2.16 * floor(($::core_top - $height) / 2.16)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set row_macros [lsort -command by_name $row_macros]
set x $bank_left
set channels {}
foreach group $macro_row {
    lassign $group master layout
    set count [dict get {pair 2 single 1} $layout]
    set members [lrange [lmap inst $row_macros {
        expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}
    }] 0 [expr {$count - 1}]]
    if {[llength $members] != $count} {
        error "floorplan: the macro row wants $count more $master than the netlist has"
    }
    set row_macros [lmap inst $row_macros { expr {$inst in $members ? [continue] : $inst} }]

    # A pair is mirrored about its shared channel: the west macro faces its pins east.
    if {$layout eq "pair"} {
        lassign $members west east
        place_row_macro $west $x MY
        set x [expr {$x + [micron [[$west getMaster] getWidth]]}]
        lappend channels [list $x [expr {$x + $pin_channel}]]
        set x [expr {$x + $pin_channel}]
        place_row_macro $east $x R0
        set x [expr {$x + [micron [[$east getMaster] getWidth]] + $back_gap}]
    } else {
        set x [expr {$x + $pin_channel}]
        place_row_macro [lindex $members 0] $x R0
        set x [expr {$x + [micron [[[lindex $members 0] getMaster] getWidth]] + $back_gap}]
    }
}
if {[llength $row_macros] > 0} {
    error "floorplan: [llength $row_macros] macros have no place, such as [[lindex $row_macros 0] getName]"
}
puts [format "macro row: %.2f to %.2f um" $bank_left $x]

# rows and taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# repeater rows in the channels
# Wires that cross the bank column run some 240 um through the channels between banks.
# The channels keep their rows, so that the repair can put repeaters half way along; a
# soft blockage over each keeps the placer's logic out, while the legalizer still places
# the repair's buffers there.
set channel_blockages 0
foreach lower [lrange $banks 0 end-1] upper [lrange $banks 1 end] {
    set low [$lower getBBox]
    set high [$upper getBBox]
    set blockage [odb::dbBlockage_create $block [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
    $blockage setSoft
    incr channel_blockages
}
puts "floorplan: $channel_blockages channels between banks with rows under a soft blockage"

# pins
# Requests and results sit at mid-height, across from the version tables and the egress,
# and the core clock over the middle of the bank column.
# A port wired to one bank pin alone (a bank chain's scan port) sits beside that bank, on
# the edge that faces the bank's pin, since the bank's scan outputs leave little of the
# period for the wire.
set low [format %.2f [expr {$middle - $pin_span / 2}]]
set high [format %.2f [expr {$middle + $pin_span / 2}]]
set sides [dict create west left east right north top south bottom]
set regions [dict create west left:$low-$high east right:$low-$high north top:* south bottom:*]
set bank_names [lmap bank $banks { $bank getName }]
set bank_ports [dict create]
dict for {edge patterns} $pin_edges {
    set ports {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {$matched && $name eq $clock_port} {
            set clock_edge $edge
        }
        if {!$matched || $name eq $clock_port} {
            continue
        }
        set loads [expr {[$bterm getNet] eq "NULL" ? {} : [[$bterm getNet] getITerms]}]
        set bank ""
        if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getName] in $bank_names} {
            set bank [[[lindex $loads 0] getInst] getName]
        }
        if {$bank eq ""} {
            lappend ports $name
        } else {
            dict lappend bank_ports [list $edge $bank] $name
        }
    }
    if {[llength $ports] > 0} {
        set_io_pin_constraint -pin_names [lsort -dictionary $ports] -region [dict get $regions $edge]
    }
}
set clock_x [expr {($bank_left + $bank_right) / 2}]
set clock_low [format %.2f [expr {$clock_x - $clock_port_span / 2}]]
set clock_high [format %.2f [expr {$clock_x + $clock_port_span / 2}]]
set_io_pin_constraint -pin_names $clock_port -region [dict get $sides $clock_edge]:$clock_low-$clock_high
dict for {key ports} $bank_ports {
    lassign $key edge bank_name
    set box [[$block findInst $bank_name] getBBox]
    set bottom [format %.2f [expr {[micron [$box yMin]] + 2.0}]]
    set top [format %.2f [expr {[micron [$box yMax]] - 2.0}]]
    set_io_pin_constraint -pin_names [lsort -dictionary $ports] -region [dict get $sides $edge]:$bottom-$top
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
    -exclude bottom:[format %.2f [expr {$bank_left - 1.0}]]-[format %.2f [expr {$bank_right + 1.0}]] \
    -exclude left:[format %.2f [expr {$table_bottom - 1.0}]]-[format %.2f [expr {$table_top + 1.0}]]

run_hook floorplan
save_design
report_stage floorplan
