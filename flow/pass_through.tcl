set platform $env(PLATFORM_DIR)
set libs $env(LIB_DIR)

# one functional mode a session
set mode [expr {[info exists env(MODE)] ? $env(MODE) : "func"}]
if {$mode ni {func mbist}} {
    puts "pass-through $mode: FAIL, only func and mbist relax the pass-through paths"
    exit 1
}
# an edited top for the check's own cases: moved, chained or foreign
set case [expr {[info exists env(PASS_THROUGH_CASE)] ? $env(PASS_THROUGH_CASE) : ""}]
if {$case ni {"" moved chained foreign}} {
    puts "pass-through $mode: FAIL, unknown case $case"
    exit 1
}
set out [expr {$case ne "" ? "build/check_fail/pass_through/$case" : "build/shp_top"}]
set listing_path [expr {$case ne "" ? "$out/pass_through_$mode.rpt" : "$out/reports/pass_through_$mode.rpt"}]
file mkdir [file dirname $listing_path]

# inputs, as the flat timing reads them
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    lappend lefs $platform/lef/$macro.lef
}
set liberty {}
foreach {scene lib_corner} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            lappend liberty $scene $libs/asap7sc7p5t_[format $group $vt $lib_corner]
        }
    }
    foreach macro $macros {
        lappend liberty $scene $libs/$macro.lib
    }
}
set netlists {build/shp_pipe/final.v build/shp_top/final.v}
set sdc flow/sdc/shp_top.$mode.sdc
foreach file [concat $lefs [lmap {scene file} $liberty { set file }] $netlists $sdc flow/sdc/shp_top.sdc] {
    if {![file readable $file]} {
        puts "pass-through $mode: FAIL, $file is missing"
        exit 1
    }
}

foreach lef $lefs {
    read_lef $lef
}
define_corners slow fast
foreach {scene file} $liberty {
    read_liberty -corner $scene $file
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design -hier shp_top

set ::clock_tree_built 1
read_sdc $sdc

proc port_pin {inst port_name} {
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin liberty_port]
        if {$port ne "NULL" && [get_name $port] eq $port_name} {
            return $pin
        }
    }
    return ""
}

# bad input, a register of the top fed from behind u_pipe0/scan_out[0]
set scan_source {u_pipe0/scan_out[0]}
if {$case eq "moved"} {
    set registers {}
    foreach inst [all_registers -cells] {
        set name [get_full_name $inst]
        if {![string match */* $name]} {
            dict set registers $name $inst
        }
    }
    set victim ""
    foreach name [lsort [dict keys $registers]] {
        set inst [dict get $registers $name]
        if {![get_property $inst is_clock_gate] && [port_pin $inst D] ne ""} {
            set victim $inst
            break
        }
    }
    if {$victim eq ""} {
        puts "pass-through $mode: FAIL, the bad input found no register in the top"
        exit 1
    }
    set data [port_pin $victim D]
    set scan_net [get_nets -of_objects [get_pins $scan_source]]
    set old_net [get_nets -of_objects $data]
    disconnect_pin $old_net $data
    connect_pin $scan_net $data
    puts "pass-through $mode: bad input, [get_full_name $data] moved from net [get_full_name $old_net]\
          to net [get_full_name $scan_net]"
}

# A pin of u_pipe1 moved onto the net behind u_pipe0/scan_out[0]: its scan input chains the two pipes, which is
# good, and its rel_ready input is not a pass-through pin, which is bad. The walk goes through hierarchical pins into
# the pipe and never stops at one, so the moved pin is handed to the classification as an endpoint of that source.
set extra_endpoint ""
if {$case in {chained foreign}} {
    set extra_endpoint [get_pins [expr {$case eq "chained" ? {u_pipe1/scan_in[0]} : {u_pipe1/rel_ready}}]]
    set scan_net [get_nets -of_objects [get_pins $scan_source]]
    set old_net [get_nets -of_objects $extra_endpoint]
    disconnect_pin $old_net $extra_endpoint
    connect_pin $scan_net $extra_endpoint
    puts "pass-through $mode: $case case, [get_full_name $extra_endpoint] moved from net [get_full_name $old_net]\
          to net [get_full_name $scan_net]"
}

proc classify {pin pass_names} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        if {[get_property $pin direction] eq "output" && [regexp {^scan_out\[\d+\]$} $name]} {
            return {scan_out ""}
        }
        return [list failed "functional [get_property $pin direction] port"]
    }
    if {[get_property $pin is_hierarchical]} {
        if {$name in $pass_names} {
            return {passed_on ""}
        }
        return {failed "hierarchical pin outside the pass-through set"}
    }
    set port [get_property $pin liberty_port]
    if {$port eq "NULL"} {
        return {failed "pin without a library port"}
    }
    set port_name [get_name $port]
    set inst [get_property $pin instance]
    set cell [get_property $inst ref_name]
    if {[get_property $inst is_clock_gate]} {
        return [list failed "$port_name pin of clock gate $cell"]
    }
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        return [list failed "$port_name pin of macro $cell"]
    }
    if {![get_property $inst is_sequential]} {
        return [list failed "$port_name pin of $cell, which is not a register"]
    }
    if {$port_name ne "SI"} {
        return [list failed "$port_name pin of register $cell"]
    }
    set enable [port_pin $inst SE]
    if {$enable eq ""} {
        return [list failed "SI pin of register $cell, which has no SE pin"]
    }
    # the value the timer propagates from the case analysis on scan_en
    set value [sta::pin_sim_logic_value $enable]
    if {$value ne "0"} {
        return [list failed "SI pin of register $cell, whose SE is $value rather than constant 0"]
    }
    return {scan_in ""}
}

# fan-out of every pass-through pin
# The walk over every delay arc also crosses arcs that the case analysis disables, so the cone does not rest on
# the constants under test.
set pass_through [get_pins {u_pipe*/scan_in[*] u_pipe*/scan_out[*]}]
set pass_names [lsort [lmap pin $pass_through { get_full_name $pin }]]
set problems {}
if {![llength $pass_through]} {
    lappend problems "no pin matches u_pipe*/scan_in\[*\] or u_pipe*/scan_out\[*\]"
}
set endpoints {}
foreach pin $pass_through {
    set source [get_full_name $pin]
    set cone [concat [get_fanout -from $pin -endpoints_only -flat] \
                     [get_fanout -from $pin -endpoints_only -flat -trace_arcs all]]
    if {$extra_endpoint ne "" && $source eq $scan_source} {
        lappend cone $extra_endpoint
    }
    if {![llength $cone]} {
        lappend problems "$source reaches no endpoint"
    }
    foreach endpoint $cone {
        set name [get_full_name $endpoint]
        if {![dict exists $endpoints $name]} {
            dict set endpoints $name [concat [classify $endpoint $pass_names] [list $source]]
        }
    }
}

set counts [dict create scan_out 0 scan_in 0 passed_on 0 failed 0]
set listing [open $listing_path w]
foreach name [lsort [dict keys $endpoints]] {
    lassign [dict get $endpoints $name] class reason source
    dict incr counts $class
    puts $listing "$class $name from $source"
    if {$class eq "failed"} {
        lappend problems "$name, $reason, is reached from $source"
    }
}
close $listing

set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts "pass-through $mode: [llength $pass_through] pins reach [dict size $endpoints] endpoints:\
      [dict get $counts scan_out] scan outputs, [dict get $counts scan_in] scan inputs held in capture,\
      [dict get $counts passed_on] passed on, [dict get $counts failed] failed"
foreach problem $problems {
    puts "pass-through $mode: FAIL $problem"
}
puts "pass-through $mode: $result"

set figures [open $out/pass_through_figures_$mode.txt w]
puts $figures "pass_through_pins [llength $pass_through]"
dict for {class count} $counts {
    puts $figures "endpoints_$class $count"
}
puts $figures "result $result"
close $figures

exit [expr {$result eq "PASS" ? 0 : 1}]
