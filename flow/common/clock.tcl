# SRAM clock pins, taken off the clock net before the tree is built. The tree builder would
# put them on a macro tree of their own and clock them far ahead of the registers.
proc detach_macro_clocks {} {
    set block [ord::get_db_block]
    set detached {}
    foreach pin [all_registers -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
    }
    puts "clock: [llength $detached] macro clock pins taken off for the tree"
    return $detached
}

# Give each detached SRAM clock pin a buffer of its own in the nearest row below it, fed from
# the net one level above the nearest leaf of the register tree, behind the same gate as
# before. The SRAM pin (25 fF) at the end of a long wire would slow a shared leaf down.
proc attach_macro_clocks {detached buffer_master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_master]
    set count 0
    foreach entry $detached {
        lassign $entry iterm net_name
        set root [$block findNet $net_name]
        set leaves {}
        set pending [list $root]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set buffers 0
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                        incr buffers
                    }
                }
            }
            if {$buffers == 0 && $net ne $root} {
                lappend leaves $net
            }
        }

        set macro [$iterm getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$pin_x - [$master getWidth]}]
        set y [expr {[[$macro getBBox] yMin] - 2 * [$master getHeight]}]

        set feed $root
        set best_distance -1
        foreach leaf $leaves {
            foreach driver [$leaf getITerms] {
                if {[$driver getIoType] ne "OUTPUT"} {
                    continue
                }
                lassign [$driver getAvgXY] found driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best_distance $distance
                    foreach input [[$driver getInst] getITerms] {
                        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
                            set feed [$input getNet]
                        }
                    }
                }
            }
        }

        set buffer [odb::dbInst_create $block $master "clkbuf_macro_$count"]
        set net [odb::dbNet_create $block "clknet_macro_$count"]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach pin [$buffer getITerms] {
            switch [$pin getIoType] {
                INPUT { $pin connect $feed }
                OUTPUT { $pin connect $net }
            }
        }
        $iterm connect $net
        puts "clock: [$macro getName] on clkbuf_macro_$count, fed from [$feed getName]"
        incr count
    }
    global_connect
}
