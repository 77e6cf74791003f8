set level $env(LEVEL)
set build build/$level
set platform $env(PLATFORM_DIR)
set libs $env(LIB_DIR)
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]
source flow/settings/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $srams {
    read_lef $platform/lef/$macro.lef
}
foreach block $blocks {
    read_lef build/$block/$block.lef
}

# one corner, or slow and fast together where a stage repairs hold
set scenes [expr {[info exists env(CORNERS)] ? $env(CORNERS) : {}}]
set corner_of {slow SS fast FF typical TT}
if {[llength $scenes]} {
    define_corners {*}$scenes
}
foreach scene [expr {[llength $scenes] ? $scenes : {single}}] {
    if {$scene eq "single"} {
        set lib_corner $corner
        set for_scene {}
    } else {
        set lib_corner [dict get $corner_of $scene]
        set for_scene [list -corner $scene]
    }
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty {*}$for_scene $libs/asap7sc7p5t_[format $group $vt $lib_corner]
        }
    }
    foreach macro $srams {
        read_liberty {*}$for_scene $libs/$macro.lib
    }
    foreach block $blocks {
        read_liberty {*}$for_scene build/$block/${block}_[string tolower $lib_corner].lib
    }
}
