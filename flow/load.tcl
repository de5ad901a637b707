set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}

# slow corner
foreach vt {LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        read_liberty $library
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

if {[file extension $design_file] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_def $design_file
} else {
    read_db $design_file
}

if {$sdc_file ne ""} {
    read_sdc $sdc_file
    set ::env(PLATFORM_DIR) $platform
    source [file dirname [info script]]/setrc.tcl
}
