set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*.lib*]] {
    read_liberty $lib
}

# every master of the cell LEFs has a Liberty view
set masters 0
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        incr masters
        if {[sta::find_liberty_cell [$master getName]] eq ""} {
            puts "FAIL: [$master getName] has no Liberty view"
            exit 1
        }
    }
}
puts "read [llength [glob $platform/lib/NLDM/asap7sc7p5t_*.lib*]] Liberty files and $masters masters"
