proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
    return $nets
}

proc pin_of_type {master type} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq $type && [$mterm getSigType] in {SIGNAL CLOCK}} {
            return [$mterm getName]
        }
    }
    error "[$master getName] has no $type pin"
}

# master, place and nets of every instance, by name
proc snapshot_instances {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap net [signal_nets $inst] {$net getName}]
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

# Only new and changed cells move: the rest are locked while the placer legalizes.
proc legalize_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Names of the cells whose master, place or nets differ from the snapshot, for the route
# stage, which routes their nets again.
proc write_touched {before file} {
    set after [snapshot_instances]
    set touched {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend touched $name
        }
    }
    set out [open $file w]
    puts $out [join $touched \n]
    close $out
    puts "[file rootname [file tail $file]]: [llength $touched] cells changed, added or rewired"
}

# Extraction of the DEF as sign-off extracts it, by OpenROAD from the level's LEFs, with
# the SPEF read back at every corner.
proc extract_from_def {name} {
    set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
    foreach vt $::layout_vts {
        lappend lefs $::platform/lef/asap7sc7p5t_28_[string trimright $vt VT]_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        lappend lefs $::platform/lef/$macro.lef
    }
    foreach block [block_masters] {
        lappend lefs [file dirname $::results]/$block/$block.lef
    }
    write_def $::results/$name.def
    exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$::results/$name.def EXTRACT_SPEF=$::results/$name.spef \
        PLATFORM_DIR=$::platform $::env(OPENROAD) -no_splash -exit $::env(EXTRACT_SCRIPT) \
        > $::results/logs/extract_$name.log 2>@1
    foreach corner $::corners {
        read_spef -corner $corner $::results/$name.spef
    }
}

# The incremental router only sees the edits of its own session, so each changed cell is
# moved off its place and back, which marks its nets for routing. Macros stay, and a new
# buffer marks their changed nets.
proc route_changed {touched} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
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
    detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1 {*}[hook_args detailed_route]
}

# cells named in the touched lists of the stages given
proc read_touched {stages} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach stage $stages {
        set in [open $::results/$stage.touched]
        foreach name [split [string trim [read $in]] \n] {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                dict set touched $name $inst
            }
        }
        close $in
    }
    return $touched
}

# routed views of the level, and its extraction as sign-off makes it
proc write_routed {} {
    run_hook finish
    save_design
    write_verilog $::results/$::design.v
    write_verilog -include_pwr_gnd $::results/${::design}_power.v
    write_sdc $::results/$::design.sdc
    drt::check_drc -output_file $::reports/finish_drc.rpt
    extract_from_def $::design
}

