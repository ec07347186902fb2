set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [lsort [glob $platform/lef/fakeram*.lef $platform/lef/fakeregfile*.lef]] {
    read_lef $lef
}
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# 1,200 pixels across unless IMAGE_WIDTH says otherwise
set pixels 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
    set pixels $::env(IMAGE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
# supply straps hide the cells
save_image -resolution [expr {$width / double($pixels)}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
