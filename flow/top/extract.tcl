# Extraction of a level from its DEF, for the stages that time the routed wires as
# sign-off does. The router's own extraction breaks every wire into pieces of about
# 50 ohm, while an extraction of the DEF keeps each straight run as one resistor with
# its load at the ends, which makes an unbuffered run across a bank some 50% slower.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
# The platform gives its via resistances in kohm, for the timer. The extraction reads
# them in ohm from the technology.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    }
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
