source flow/load.tcl
source flow/report.tcl
set patch $env(PATCH)
set build $env(FINAL_DIR)
read_def $patch/eco/patched.def
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ASAP7 has one set of extraction rules, so both corners read the same parasitics, each by its own name.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
foreach scene {slow fast} {
    write_spef $build/final_$scene.spef
    read_spef -corner $scene $build/final_$scene.spef
}
stage_report final

# the paths through the patch, at each corner
source $patch/eco/patch.tcl
set outputs {}
foreach gate $patch_gates {
    lassign $gate name master pins
    foreach {pin net} $pins {
        if {[sta::pin_direction [get_pins $name/$pin]] eq "output"} {
            lappend outputs [get_pins $name/$pin]
        }
    }
}
set figures [open $build/patch_figures.txt w]
foreach scene {slow fast} {
    foreach {name side} {setup max hold min} {
        report_checks -path_delay $side -scenes $scene -through $outputs -group_path_count 20 -endpoint_path_count 1 \
            -sort_by_slack -fields {fanout cap slew} > $build/reports/patch_${name}_$scene.rpt
        set worst INF
        foreach path [find_timing_paths -path_delay $side -scenes $scene -through $outputs -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        # path slack comes in the library's unit, picoseconds
        puts $figures "patch_${name}_wns_ps_$scene [format %.1f $worst]"
    }
}
close $figures

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
