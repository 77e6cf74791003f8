source flow/load.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc flow/sdc/$level.abstract.sdc
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so the typical view reads the slow corner's parasitics.
set parasitics [dict get {SS slow TT slow FF fast} $corner]
read_spef $build/final_$parasitics.spef

# one corner in this session, so that the view keeps its own clock-to-output times
set suffix [string tolower $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$suffix $build/${level}_$suffix.lib

# mean late arrival at the block's own core_clk registers and SRAMs, with no driver at its pin, for the top's tree
if {$corner eq "SS"} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach term [$inst getITerms] {
                if {[[$term getMTerm] getName] in {clk rclk wclk}} {
                    lappend arrivals [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] arrival_max_rise]
                }
            }
        }
    }
    set record [open $build/${level}_clock.txt w]
    puts $record "core_clk_latency_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]"
    puts $record "core_clk_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$arrivals]]"
    puts $record "core_clk_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$arrivals]]"
    close $record
}
