set platform $env(PLATFORM_DIR)
set libs $env(LIB_DIR)
set reports build/shp_top/reports
file mkdir $reports

# one mode a session: func, scan_shift or mbist
set mode [expr {[info exists env(MODE)] ? $env(MODE) : "func"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# both levels as netlists, so that the pipes' own trees are timed with the top's
define_corners slow fast
foreach {scene lib_corner} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $scene $libs/asap7sc7p5t_[format $group $vt $lib_corner]
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
        read_liberty -corner $scene $libs/$macro.lib
    }
}
read_verilog build/shp_pipe/final.v
read_verilog build/shp_top/final.v
link_design -hier shp_top

set ::clock_tree_built 1
read_sdc flow/sdc/shp_top.$mode.sdc
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
    read_spef -corner $scene build/shp_top/final_$scene.spef
    foreach pipe {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
        read_spef -corner $scene -path $pipe build/shp_pipe/final_$scene.spef
    }
}

set figures [open build/shp_top/flat_figures_$mode.txt w]
foreach scene {slow fast} {
    set found [sta::find_scene $scene]
    puts $figures "setup_wns_ps_$scene [format %.1f [expr {[sta::worst_slack_scene $found max] * 1e12}]]"
    puts $figures "hold_wns_ps_$scene [format %.1f [expr {[sta::worst_slack_scene $found min] * 1e12}]]"
    report_checks -path_delay max -scenes $scene -group_path_count 5 > $reports/flat_setup_${mode}_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 > $reports/flat_hold_${mode}_$scene.rpt
}

# insertion delay from the core_clk pin to every register and SRAM of both levels, late, at the slow corner
set sinks [all_registers -clock core_clk -clock_pins]
foreach pin [get_pins -hierarchical */clk] {
    lappend sinks $pin
}
foreach pin [get_pins -hierarchical {*/rclk */wclk}] {
    lappend sinks $pin
}
set latest {}
set seen {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    if {[dict exists $seen $name] || $late eq "" || $late eq "INF"} {
        continue
    }
    dict set seen $name 1
    lappend latest [list $late $name]
}
set latest [lsort -real -index 0 $latest]
puts $figures "core_clk_sinks [llength $latest]"
puts $figures "core_clk_insertion_min_ps [format %.1f [lindex $latest 0 0]]"
puts $figures "core_clk_insertion_max_ps [format %.1f [lindex $latest end 0]]"
puts $figures "core_clk_skew_ps [format %.1f [expr {[lindex $latest end 0] - [lindex $latest 0 0]}]]"

# the ring clock's insertion to its registers of both levels, for the integration notes
set ring_latest {}
foreach pin [all_registers -clock ring_clk -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late ne "" && $late ne "INF"} {
        lappend ring_latest $late
    }
}
set ring_latest [lsort -real $ring_latest]
puts $figures "ring_clk_sinks [llength $ring_latest]"
puts $figures "ring_clk_insertion_min_ps [format %.1f [lindex $ring_latest 0]]"
puts $figures "ring_clk_insertion_max_ps [format %.1f [lindex $ring_latest end]]"
puts $figures "ring_clk_skew_ps [format %.1f [expr {[lindex $ring_latest end] - [lindex $ring_latest 0]}]]"
close $figures

set listing [open $reports/flat_insertion_$mode.rpt w]
foreach entry [concat [lrange $latest 0 9] [lrange $latest end-9 end]] {
    puts $listing "[format %.1f [lindex $entry 0]] [lindex $entry 1]"
}
close $listing
report_clock_skew -scenes slow > $reports/flat_skew_$mode.rpt
report_clock_skew -hold -scenes fast >> $reports/flat_skew_$mode.rpt
