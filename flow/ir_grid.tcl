set level $env(LEVEL)
set build build/$level
set platform $env(PLATFORM_DIR)
source flow/settings/$level.tcl
if {[info exists env(GRID_SRAMS)]} {
    set srams $env(GRID_SRAMS)
}
set grid_def [expr {[info exists env(GRID_DEF)] ? $env(GRID_DEF) : "$build/placed.def"}]
set out [expr {[info exists env(GRID_OUT)] ? $env(GRID_OUT) : "build/grid/$level"}]
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $srams {
    read_lef $platform/lef/$macro.lef
}
foreach block $blocks {
    read_lef [expr {[info exists env(BLOCK_LEF)] ? $env(BLOCK_LEF) : "build/$block/$block.lef"}]
}

read_def $grid_def

# No Liberty is read, so each instance draws exactly the virus power that flow/power_virus.tcl gave it, and the
# platform's wire values go straight onto the layers, in ohms a square or a cut. M8 and M9, which the platform
# leaves out, take 0.01 kOhm/um, which on their 0.04 um width is the 0.4 ohm a square that sign-off uses.
set tech [ord::get_db_tech]
set stream [open $platform/setRC.tcl]
set wire_values [read $stream]
close $stream
append wire_values "set_layer_rc -layer M8 -resistance 0.01\nset_layer_rc -layer M9 -resistance 0.01\n"
foreach {match kind name kilohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\w+) -resistance ([\d.eE+-]+)} $wire_values] {
    set layer [$tech findLayer $name]
    set width [expr {$kind eq "layer" ? [$layer getWidth] / double([$tech getDbUnitsPerMicron]) : 1.0}]
    $layer setResistance [expr {$kilohms * 1e3 * $width}]
}

# virus power, or the workload's from a sign-off run's instance table (GRID_POWER), whose partitions draw
# GRID_BLOCK_WATTS each
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
if {[info exists env(GRID_POWER)]} {
    set stream [open $env(GRID_POWER)]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        set name [lindex $fields 0]
        set watts [lindex $fields 5]
        if {[lindex $fields 1] in $blocks} {
            set watts $env(GRID_BLOCK_WATTS)
        }
        if {$watts > 0} {
            set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
        }
    }
} else {
    set stream [open $out/virus_power.tsv]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name watts
        set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
    }
}
close $stream

set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# sources: the bumps at the top, the block pins on M7 in a pipe
set sources {}
if {$level eq "shp_top"} {
    set bump_map [expr {[info exists env(BUMP_MAP)] ? $env(BUMP_MAP) : "$build/bumps.csv"}]
    set stream [open $bump_map]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\w+),(VDD|VSS),([\d.]+),([\d.]+),([\d.]+)$} $line -> bump net x y pad]} {
            dict lappend sources $net [list $x $y $pad]
        }
    }
    close $stream
}

set report [open $out/grid_drop.txt w]
foreach net {VDD VSS} {
    set supply [expr {$net eq "VDD" ? $volts : 0.0}]
    set options {}
    if {[info exists env(GRID_POINTS)]} {
        # sign-off's feed points, each a square of the strap's width on M9
        set net_db [$block findNet $net]
        foreach port [$net_db getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
        set port [lindex [$net_db getBTerms] 0]
        if {$port eq ""} {
            set port [odb::dbBTerm_create $net_db ${net}_feed]
        }
        set pin [odb::dbBPin_create $port]
        set m9 [$tech findLayer M9]
        set dbu [$block getDbUnitsPerMicron]
        set half [expr {round($mesh_width / 2 * $dbu)}]
        set stream [open $env(GRID_POINTS)]
        gets $stream
        while {[gets $stream line] >= 0} {
            lassign [split $line ,] bump point_net layer x y
            if {$point_net eq $net} {
                set x [expr {round($x * $dbu)}]
                set y [expr {round($y * $dbu)}]
                odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
            }
        }
        close $stream
        $pin setPlacementStatus FIRM
    } elseif {[dict exists $sources $net]} {
        set vsrc [open $out/$net.vsrc w]
        foreach bump [dict get $sources $net] {
            lassign $bump x y pad
            puts $vsrc "$x, $y, $pad, $supply"
        }
        close $vsrc
        set options [list -vsrc $out/$net.vsrc]
    }
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv {*}$options

    # worst drop at the pipes' pins and at the level's own cells
    set worst {cells {0.0 {}} pipes {0.0 {}}}
    set stream [open $out/$net.voltage.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst pin layer x y voltage
        set drop [expr {abs($voltage - $supply)}]
        set kind [expr {[string match u_pipe* $inst] ? "pipes" : "cells"}]
        if {$drop > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $drop "$inst ($x, $y)"]
        }
    }
    close $stream
    foreach kind {cells pipes} {
        lassign [dict get $worst $kind] drop where
        if {$where ne ""} {
            puts $report [format "%s %s %.3f%% %.2f mV at %s" $net $kind [expr {100 * $drop / $volts}] [expr {1e3 * $drop}] $where]
        }
    }

    # IR map
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer [expr {$level eq "shp_top" ? "M8" : "M1"}]
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    save_image -resolution [expr {$level eq "shp_top" ? 0.5 : 0.3}] \
        -display_option [list {Heat Maps/IR Drop} true] -display_option [list Nets/Power false] \
        -display_option [list Nets/Ground false] -display_option [list Nets/Signal false] \
        -display_option [list Nets/Clock false] $out/$net.ir.png
}
close $report
