# Technology, cells and macros; Liberty of the corners in $corners

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef

# The macros have a typical view only, which serves every corner
proc read_corner_libraries {corner tag} {
    set lib_dir $::platform_dir/lib/NLDM
    set files {}
    foreach flavour {LVT RVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
    foreach file $files {
        if {$corner eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $corner $file
        }
    }
}

if {[llength $corners] == 1} {
    read_corner_libraries "" [lindex $corners 0 1]
} else {
    define_corners {*}[lmap corner $corners { lindex $corner 0 }]
    foreach corner $corners {
        read_corner_libraries {*}$corner
    }
}
