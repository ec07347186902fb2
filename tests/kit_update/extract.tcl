set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram*.lef]] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $::env(SPEF_FILE)
