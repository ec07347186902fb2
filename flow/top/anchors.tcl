# A wire across the bank column has no room for a repeater, and sign-off's extraction
# lumps it into one resistor with its load at the far end, some 250 ps at SS. The placer
# left relay stages on the far side of the column from their source, since the wire
# length is the same wherever a stage stands, and logic then followed the crossing.
# These procs pack the flops that a rule names, with the gate on their D and the inverter
# on their QN, onto free sites beside the bank column, and hold them while the placer
# runs again. A rule's height is that of the bank pin or flop that drives the flop within
# two gates (source), the crossing nearest to that height (channel), the first placement's
# (self), or the median of the flops that its fourth field names (group).

proc anchor_strip {name} {
    string map {\\ {}} $name
}

proc anchor_is_flop {inst} {
    expr {[[$inst getMaster] isSequential]}
}

# height in dbu of the bank pin or flop that drives the flop's D, or "" if none
# A bank pin wins over a flop: the relays' valid flops also take the reset from a flop in
# the north band, and stood there, 640 um from their bank.
proc anchor_source_y {inst} {
    set flop_y ""
    set frontier [list $inst]
    set seen [dict create [$inst getName] 1]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach cell $frontier {
            set pins {}
            if {$cell eq $inst} {
                set pins [list [$cell findITerm D]]
            } else {
                foreach iterm [$cell getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend pins $iterm
                    }
                }
            }
            foreach pin $pins {
                if {$pin eq "NULL" || $pin eq ""} {
                    continue
                }
                set net [$pin getNet]
                if {$net eq "NULL" || $net eq ""} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} {
                        continue
                    }
                    set driver [$iterm getInst]
                    if {[[$driver getMaster] isBlock]} {
                        set box [$iterm getBBox]
                        return [expr {([$box yMin] + [$box yMax]) / 2}]
                    }
                    if {[dict exists $seen [$driver getName]]} {
                        continue
                    }
                    dict set seen [$driver getName] 1
                    if {[anchor_is_flop $driver]} {
                        if {$flop_y eq ""} {
                            set box [$driver getBBox]
                            set flop_y [expr {([$box yMin] + [$box yMax]) / 2}]
                        }
                        continue
                    }
                    lappend next $driver
                }
            }
        }
        set frontier $next
    }
    return $flop_y
}

# height in dbu of the crossing nearest to y: a channel between two banks, or the top edge
# of the bank column
proc anchor_channel_y {y} {
    set boxes [lsort -integer -index 0 [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] : [continue]}
    }]]
    set crossings {}
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        lappend crossings [expr {([lindex $boxes $i-1 1] + [lindex $boxes $i 0]) / 2}]
    }
    lappend crossings [lindex $boxes end 1]
    set best [lindex $crossings 0]
    foreach crossing $crossings {
        if {abs($crossing - $y) < abs($best - $y)} {
            set best $crossing
        }
    }
    return $best
}

# The gate that drives only the flop's D (its hold mux), and the inverter on its QN, which
# synthesis shares between the flop's own hold mux and its readers: left to the placer,
# the inverter went to the far side, and the flop's own loop crossed twice.
proc anchor_companions {inst} {
    set companions {}
    set d [$inst findITerm D]
    if {$d ne "NULL" && $d ne "" && [$d getNet] ne "NULL"} {
        set net [$d getNet]
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver ne "" && $loads == 1 && ![[$driver getMaster] isBlock] && ![anchor_is_flop $driver]
                && ![$driver isFixed]} {
            lappend companions $driver
        }
    }
    set qn [$inst findITerm QN]
    if {$qn ne "NULL" && $qn ne "" && [$qn getNet] ne "NULL"} {
        foreach iterm [[$qn getNet] getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && [$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]
                    && ![$load isFixed] && $load ni $companions} {
                lappend companions $load
                break
            }
        }
    }
    return $companions
}

proc anchor_median_y {insts} {
    set ys [lsort -integer [lmap inst $insts {
        set box [$inst getBBox]
        expr {([$box yMin] + [$box yMax]) / 2}
    }]]
    lindex $ys [expr {[llength $ys] / 2}]
}

# Places the flops that the rules name. Returns the anchored instances.
proc anchor_flops {rules bank_west bank_east bank_top gap} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set columns [dict create \
        west [list [$core xMin] [expr {$bank_west - $gap}]] \
        east [list [expr {$bank_east + $gap}] [$core xMax]]]

    # rows of each column, with the spans that fixed cells and macros already hold
    set rows [dict create west {} east {}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $bank_top} {
            continue
        }
        dict for {column span} $columns {
            lassign $span low high
            if {[$box xMax] <= $low || [$box xMin] >= $high} {
                continue
            }
            set site [[$row getSite] getWidth]
            dict lappend rows $column [list [$box yMin] [$box yMax] [expr {max($low, [$box xMin])}] \
                [expr {min($high, [$box xMax])}] $site [$row getOrient] [$box xMin]]
        }
    }
    dict for {column list} $rows {
        dict set rows $column [lsort -integer -index 0 $list]
    }
    set held [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set halo [$inst getHalo]
        if {[[$inst getMaster] isBlock] && $halo ne "NULL" && $halo ne ""} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        dict for {column list} $rows {
            foreach row $list {
                if {$y1 > [lindex $row 0] && $y0 < [lindex $row 1]} {
                    dict lappend held "$column [lindex $row 0]" [list $x0 $x1]
                }
            }
        }
    }

    # members of each rule
    set flops {}
    foreach inst [$block getInsts] {
        if {[anchor_is_flop $inst]} {
            lappend flops [list [anchor_strip [$inst getName]] $inst]
        }
    }
    set anchored {}
    set taken [dict create]
    foreach rule $rules {
        lassign $rule pattern column height group_pattern
        set members [lmap pair $flops {
            expr {[regexp -- $pattern [lindex $pair 0]] && ![dict exists $taken [lindex $pair 0]] ? [lindex $pair 1] : [continue]}
        }]
        if {![llength $members]} {
            error "anchors: no flop matches $pattern"
        }
        if {$height eq "group"} {
            set group [lmap pair $flops { expr {[regexp -- $group_pattern [lindex $pair 0]] ? [lindex $pair 1] : [continue]} }]
            set group_y [anchor_median_y $group]
        }
        set unsourced 0
        set targets {}
        foreach inst $members {
            set box [$inst getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$height in {source channel}} {
                set source [anchor_source_y $inst]
                if {$source eq ""} {
                    incr unsourced
                } elseif {$height eq "channel"} {
                    set y [anchor_channel_y $source]
                } else {
                    set y $source
                }
            } elseif {$height eq "group"} {
                set y $group_y
            }
            lappend targets [list $inst $y]
        }
        set count 0
        set packed {}
        foreach target [lsort -integer -index 1 $targets] {
            lassign $target flop y
            lappend packed [list $flop $y]
            foreach companion [anchor_companions $flop] {
                if {![dict exists $taken [anchor_strip [$companion getName]]]} {
                    dict set taken [anchor_strip [$companion getName]] 1
                    lappend packed [list $companion $y]
                }
            }
        }
        foreach target $packed {
            lassign $target inst y
            set width [[$inst getMaster] getWidth]
            set placed 0
            set list [dict get $rows $column]
            set first [anchor_row_index $list $y]
            set order {}
            for {set step 0} {$step < [llength $list]} {incr step} {
                foreach index [list [expr {$first + $step}] [expr {$first - $step - 1}]] {
                    if {$index >= 0 && $index < [llength $list]} {
                        lappend order $index
                    }
                }
                if {[llength $order] > 400} {
                    break
                }
            }
            foreach index $order {
                set row [lindex $list $index]
                lassign $row y0 y1 low high site orient origin
                set key "$column $y0"
                set spans [expr {[dict exists $held $key] ? [dict get $held $key] : {}}]
                # from the bank column outwards, on the row's site grid
                if {$column eq "east"} {
                    set x [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
                    set step $site
                } else {
                    set x [expr {$origin + int(floor(double($high - $width - $origin) / $site)) * $site}]
                    set step [expr {-$site}]
                }
                while {$x >= $low && $x + $width <= $high} {
                    set clash ""
                    foreach span $spans {
                        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                            set clash $span
                            break
                        }
                    }
                    if {$clash eq ""} {
                        break
                    }
                    if {$step > 0} {
                        set x [expr {$origin + int(ceil(double([lindex $clash 1] - $origin) / $site)) * $site}]
                    } else {
                        set x [expr {$origin + int(floor(double([lindex $clash 0] - $width - $origin) / $site)) * $site}]
                    }
                }
                if {$x < $low || $x + $width > $high} {
                    continue
                }
                $inst setOrient $orient
                $inst setLocation $x $y0
                $inst setPlacementStatus FIRM
                dict lappend held $key [list $x [expr {$x + $width}]]
                set placed 1
                break
            }
            if {!$placed} {
                error "anchors: no free site for [$inst getName] near [expr {double($y) / [$block getDbUnitsPerMicron]}] um in the $column column"
            }
            dict set taken [anchor_strip [$inst getName]] 1
            lappend anchored $inst
            incr count
        }
        puts "anchors: [llength $targets] flops and [expr {$count - [llength $targets]}] gates beside them of $pattern to the $column column by $height height\
            ([expr {$height eq "source" ? "$unsourced without a source" : "all"}])"
    }
    return $anchored
}

# index of the first row whose bottom is at or above y - half a row, in a list sorted by bottom
proc anchor_row_index {rows y} {
    set low 0
    set high [llength $rows]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        set row [lindex $rows $middle]
        if {([lindex $row 0] + [lindex $row 1]) / 2 < $y} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    expr {min($low, [llength $rows] - 1)}
}
