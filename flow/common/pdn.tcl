# A macro's signal pins sit within 24 nm of its pin edge, and the M4 supply rails inside
# it start 48 nm from that edge. A via from an M5 strap onto such a rail end stands 39 nm
# from a wire that ends on a pin, under the 40 nm M4 spacing, where the macro's own metal
# does not fill the gap. Such vias are removed; every rail keeps the vias of its other
# straps.
proc clear_pin_edge_vias {masters reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach * $dbu)}]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
        lappend edges [list $x [$box yMin] [$box yMax]]
    }
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} {
                    continue
                }
                foreach edge $edges {
                    lassign $edge x y0 y1
                    if {[$box yMin] >= $y0 && [$box yMax] <= $y1
                        && [$box xMax] > $x - $reach && [$box xMin] < $x + $reach} {
                        odb::dbSBox_destroy $box
                        incr removed
                        break
                    }
                }
            }
        }
    }
    puts "pdn: $removed M4 to M5 vias removed within [expr {double($reach) / $dbu}] um of a macro's pin edge"
    return $removed
}
