source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl

load_design $corners
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_growth * $cell_area + $macro_area) / $target_utilization}]

# The core width is a multiple of 0.432 um (sites and M5 tracks) and its height of 2.16 um
# (rows and M4 tracks), so that macros flush with the core land on the pin grid.
set core_width [expr {0.432 * round(sqrt($aspect_ratio * $core_area) / 0.432)}]
set core_height [expr {2.16 * round($core_area / $core_width / 2.16)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macro row
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set row_width 0.0
foreach group $macro_row {
    lassign $group master layout
    set count [dict get {pair 2 single 1} $layout]
    set members [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]]
    set used [expr {[info exists used_count($master)] ? $used_count($master) : 0}]
    set picked [lrange $members $used [expr {$used + $count - 1}]]
    if {[llength $picked] != $count} {
        error "floorplan: the macro row wants $count more $master than the netlist has"
    }
    set used_count($master) [expr {$used + $count}]
    lappend placed_groups [list $layout $picked]
    foreach inst $picked {
        set row_width [expr {$row_width + double([[$inst getMaster] getWidth]) / $dbu}]
    }
}
foreach inst $macros {
    if {[lsearch -exact [concat {*}[lmap group $placed_groups { lindex $group 1 }]] $inst] < 0} {
        error "floorplan: [$inst getName] ([[$inst getMaster] getName]) has no place in the macro row"
    }
}
set row_width [expr {$row_width + [llength $placed_groups] * $pin_channel + ([llength $placed_groups] - 1) * $back_gap}]
puts [format "macro row: %.2f um of %.2f, west end %.2f um" $row_width $core_width [expr {$core_width - $row_width}]]

proc place_row_macro {inst x orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {2.16 * floor(($::core_top - $height) / 2.16)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# A pair is mirrored about its shared channel: the west macro faces its pins east.
set x [expr {$core_right - $row_width}]
set channels {}
foreach group $placed_groups {
    lassign $group layout members
    if {$layout eq "pair"} {
        lassign $members west east
        place_row_macro $west $x MY
        set x [expr {$x + double([[$west getMaster] getWidth]) / $dbu}]
        lappend channels [list $x [expr {$x + $pin_channel}] $members]
        set x [expr {$x + $pin_channel}]
        place_row_macro $east $x R0
        set x [expr {$x + double([[$east getMaster] getWidth]) / $dbu + $back_gap}]
    } else {
        lappend channels [list $x [expr {$x + $pin_channel}] $members]
        set x [expr {$x + $pin_channel}]
        place_row_macro [lindex $members 0] $x R0
        set x [expr {$x + double([[[lindex $members 0] getMaster] getWidth]) / $dbu + $back_gap}]
    }
}

# rows and taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# room for hold buffers at the channel mouths
foreach channel $channels {
    lassign $channel left right members
    set inputs 0
    set bottom $core_top
    foreach inst $members {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        set bottom [expr {min($bottom, double([[$inst getBBox] yMin]) / $dbu)}]
    }
    set room [expr {$inputs * $hold_buffers_per_input * $hold_buffer_area}]
    set mouth_left [expr {$left - $pin_channel}]
    set mouth_right [expr {$right + $pin_channel}]
    set mouth_top [expr {$bottom - $macro_halo_y}]
    set depth [expr {$room / ((1.0 - $mouth_density) * ($mouth_right - $mouth_left))}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($mouth_left * $dbu)}] [expr {round(($mouth_top - $depth) * $dbu)}] \
        [expr {round($mouth_right * $dbu)}] [expr {round($mouth_top * $dbu)}]]
    $blockage setMaxDensity [expr {100.0 * $mouth_density}]
    puts [format "channel %.2f-%.2f: %d inputs, mouth %.1f um deep" $left $right $inputs $depth]
}

# pins
# Every input enters on the west edge and every output leaves on the east edge, each
# interface in one ordered group. The east edge beside the macro row stays free.
set east_free $core_top
foreach inst $macros {
    set box [$inst getBBox]
    if {double([$box xMax]) / $dbu > $core_right - $pin_channel} {
        set east_free [expr {min($east_free, double([$box yMin]) / $dbu - $macro_halo_y)}]
    }
}
foreach prefix $pin_groups {
    foreach direction {input output} {
        set ports [lsort -dictionary [lmap port [get_ports ${prefix}*] {
            expr {[get_property $port direction] eq $direction ? [get_name $port] : [continue]}
        }]]
        if {[llength $ports] > 0} {
            set_io_pin_constraint -group -order -pin_names $ports
        }
    }
}
set_io_pin_constraint -direction input -region left:*
set_io_pin_constraint -direction output -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
    -exclude right:[format %.2f $east_free]-[format %.2f $die_height] \
    -exclude top:* -exclude bottom:*

run_hook floorplan
save_design
report_stage floorplan
