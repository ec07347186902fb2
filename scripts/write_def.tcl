source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_COMMON)/setup.tcl
read_views {slow}
read_db $::env(INPUT_DB)
write_def $::env(OUTPUT_DEF)
