source flow/load.tcl
source flow/report.tcl
set patch $env(PATCH)
set build $env(FINAL_DIR)
set form [expr {[info exists env(PATCH_FORM)] ? $env(PATCH_FORM) : "spares"}]
if {$form eq "placed"} {
    read_db $patch/eco/placed.odb
} else {
    read_def $patch/eco/patched.def
}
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
# the patched layout's own checks: macros, supply pins, unrouted nets and the router's last report
layout_checks final $patch/eco/route_drc.rpt

# the paths through the patch, at each corner
source $patch/eco/patch.tcl
set outputs {}
if {$form eq "placed"} {
    set stream [open $patch/eco/new_cells.txt]
    set patch_insts [split [string trim [read $stream]] \n]
    close $stream
    foreach name $patch_insts {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            if {[sta::pin_direction $pin] eq "output"} {
                lappend outputs $pin
            }
        }
    }
} else {
    foreach gate $patch_gates {
        lassign $gate name master pins
        foreach {pin net} $pins {
            if {[sta::pin_direction [get_pins $name/$pin]] eq "output"} {
                lappend outputs [get_pins $name/$pin]
            }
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

# each new cell: its place, how far the legaliser took it from the wanted one, and its farthest pin
if {$form eq "placed"} {
    set wanted [dict create]
    foreach cell $patch_cells {
        dict set wanted [lindex $cell 0] [lrange $cell 2 3]
    }
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set cell_report [open $build/reports/patch_cells.rpt w]
    puts $cell_report [format "%-24s %-24s %8s %8s %8s %8s" cell master x_um y_um moved_um reach_um]
    foreach name $patch_insts {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set x [expr {[$box xMin] / $dbu}]
        set y [expr {[$box yMin] / $dbu}]
        set moved -
        if {[dict exists $wanted $name]} {
            lassign [dict get $wanted $name] wanted_x wanted_y
            set moved [format %.2f [expr {abs($x - $wanted_x) + abs($y - $wanted_y)}]]
        }
        # farthest pin on any of its nets, centre to centre
        set reach 0.0
        set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_box [[$other getInst] getBBox]
                set distance [expr {(abs(([$other_box xMin] + [$other_box xMax]) / 2.0 - $center_x) +
                                     abs(([$other_box yMin] + [$other_box yMax]) / 2.0 - $center_y)) / $dbu}]
                set reach [expr {max($reach, $distance)}]
            }
        }
        puts $cell_report [format "%-24s %-24s %8.2f %8.2f %8s %8.2f" $name [[$inst getMaster] getName] $x $y $moved \
            $reach]
    }
    close $cell_report
}

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
