source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/pdn.tcl
set_thread_count $thread_count

load_design $corners
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M7 pairs are centred on the bank column's centre line, where sign-off's analysis
# puts each bank's current, and the M9 straps run through the bump columns. Each offset
# counts from the core edge to the centre of the first VDD strap.
set bank_centre {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
        set box [$inst getBBox]
        set centre [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        if {$bank_centre ne "" && abs($centre - $bank_centre) > 0.001} {
            error "pdn: the banks do not stand in one column ([format %.3f $centre] against [format %.3f $bank_centre] um)"
        }
        set bank_centre $centre
    }
}
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m7_strap width spacing pitch
set first [expr {$bank_centre - ($width + $spacing) / 2 - $core_left}]
set m7_offset [expr {$first - $pitch * floor($first / $pitch)}]
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $m7_offset
lassign $m8_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m9_strap width spacing
if {abs(($vss_bump_x - $vdd_bump_x) - ($width + $spacing)) > 0.001 || abs(fmod($bump_pitch, $m9_pitch)) > 0.001} {
    error "pdn: the M9 straps miss the bump columns"
}
set first [expr {$vdd_bump_x - $core_left}]
set m9_offset [expr {$first - $m9_pitch * floor($first / $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $m9_pitch -offset $m9_offset \
    -extend_to_boundary
puts [format "pdn: bank column centre %.3f um, first M7 VDD strap at %.3f um, first M9 VDD strap at %.3f um" \
    $bank_centre [expr {$core_left + $m7_offset}] [expr {$core_left + $m9_offset}]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# bank grids
# The M7 straps cross each bank and land on its M6 straps, its supply pins.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $block_masters -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM grids
# The SRAM supply pins run along M4, and the core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo $sram_grid_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
clear_pin_edge_vias $macro_masters $pin_edge_reach

# M6 strap ends at the banks
# pdngen cuts the top's M6 straps at a bank's edge, and a strap in a channel can end a few
# nanometres inside the bank's span, next to the bank's own M6 supply pin, which breaks
# the spacing rule. Each strap end at or near a bank is pulled back from its edge.
set gap [expr {int($m6_bank_gap * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
        lappend banks [$inst getBBox]
    }
}
set trimmed 0
set cuts {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
                continue
            }
            set x0 [$box xMin]
            set x1 [$box xMax]
            foreach bank $banks {
                if {[$box yMax] < [$bank yMin] - $gap || [$box yMin] > [$bank yMax] + $gap} {
                    continue
                }
                if {$x0 < [$bank xMin] && $x1 > [$bank xMin] - $gap && $x1 < [$bank xMax]} {
                    set x1 [expr {[$bank xMin] - $gap}]
                }
                if {$x1 > [$bank xMax] && $x0 < [$bank xMax] + $gap && $x0 > [$bank xMin]} {
                    set x0 [expr {[$bank xMax] + $gap}]
                }
            }
            if {$x0 != [$box xMin] || $x1 != [$box xMax]} {
                set layer [$box getTechLayer]
                set y0 [$box yMin]
                set y1 [$box yMax]
                lappend cuts [list $net $y0 $y1 [$box xMin] $x0 $x1 [$box xMax]]
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
                incr trimmed
            }
        }
    }
}

# A via to an M7 strap on the cut-off end would stand alone beside the new end.
set orphans 0
foreach cut $cuts {
    lassign $cut net y0 y1 old_x0 x0 x1 old_x1
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box yMax] < $y0 || [$box yMin] > $y1} {
                continue
            }
            if {([$box xMax] > $x1 && [$box xMin] < $old_x1) || ([$box xMin] < $x0 && [$box xMax] > $old_x0)} {
                odb::dbSBox_destroy $box
                incr orphans
            }
        }
    }
}
puts "pdn: $trimmed M6 strap ends pulled back from the banks, $orphans vias on their cut-off ends removed"

run_hook pdn
save_design
report_stage pdn
