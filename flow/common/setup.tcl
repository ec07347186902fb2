# Runs repeat exactly only at a fixed thread count.
set_thread_count 4
set stage_start [clock milliseconds]

set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

# tool hooks
array set ::hook_args {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

proc hook_args {command} {
    if {[info exists ::hook_args($command)]} {
        return $::hook_args($command)
    }
    return {}
}

proc run_hook {name} {
    if {[info commands ::hook::$name] ne ""} {
        ::hook::$name
    }
}

# kit views
proc kit_libs {corner vts} {
    set corner_tag [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach vt $vts {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*]] 0]
        }
    }
    return $files
}

proc block_masters {} {
    if {[info exists ::block_masters]} {
        return $::block_masters
    }
    return {}
}

proc read_views {corners} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::layout_vts {
        read_lef $::platform/lef/asap7sc7p5t_28_[string trimright $vt VT]_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform/lef/$macro.lef
    }
    # hardened blocks, from their own level's results beside this one
    foreach block [block_masters] {
        read_lef [file dirname $::results]/$block/$block.lef
    }

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [kit_libs $corner $::layout_vts] {
            read_liberty {*}$corner_option $lib
        }
        # The SRAM views are typical only and stand for every corner.
        foreach macro $::macro_masters {
            read_liberty {*}$corner_option $::platform/lib/NLDM/$macro.lib
        }
        foreach block [block_masters] {
            set view [dict get {slow ss typical tt fast ff} $corner]
            read_liberty {*}$corner_option [file dirname $::results]/$block/${block}_$view.lib
        }
    }
}

proc load_design {corners} {
    read_views $corners
    if {[info exists ::env(INPUT_DB)] && [string match *.odb $::env(INPUT_DB)]} {
        read_db $::env(INPUT_DB)
    } else {
        read_verilog $::env(NETLIST)
        link_design $::design
    }
}

proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC_FILE)
    }
    set ::scan_en_free 1
    read_sdc $sdc
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::layout_dont_use
}

proc save_design {} {
    write_db $::env(OUTPUT_DB)
}
