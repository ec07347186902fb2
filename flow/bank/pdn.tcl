source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/pdn.tcl

load_design $corners
read_constraints

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M6 straps are the bank's supply pins, where the top's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grids
# The SRAM supply pins run along M4, and the core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo $sram_grid_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
clear_pin_edge_vias $macro_masters $pin_edge_reach

run_hook pdn
save_design
report_stage pdn
