source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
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
# VDD leads, so that each M9 VDD strap is centred on a VDD bump and VSS follows 20 um
# east. The offset counts from the core edge to the centre of the first strap.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m8_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m9_strap width spacing
set offset [expr {$bump_offset - $core_left}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $bump_pitch -offset $offset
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

run_hook pdn
save_design
report_stage pdn
