add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/bumps.tcl

# mesh placement
# M8 and M9 alternate VDD and VSS straps 2 um wide with 1 um gaps, the widest straps and closest gaps that the rules
# allow, so each 25 um pad covers at least three straps of its own net wherever it stands.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set pair_gap [expr {$mesh_pitch / 2 - $mesh_width}]
set mesh_x [expr {fmod($bump_left - $mesh_pitch / 4 - $core_left, $mesh_pitch)}]

# The solver feeds each partition at the centres of its supply pins, so an M8 strap of each net is centred on the
# partitions' pin centres, which lie half a pair pitch apart. The partitions' north rows then also see both nets.
set pipe_master [[ord::get_db] findMaster shp_pipe]
foreach net {VDD VSS} {
    set box [lindex [[lindex [[$pipe_master findMTerm $net] getMPins] 0] getGeometry] 0]
    set pin_centre($net) [expr {$pipe_bottom + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set mesh_y [expr {fmod($pin_centre(VDD) - $core_bottom, $mesh_pitch)}]
set pair_offset [expr {fmod($pin_centre(VSS) - $pin_centre(VDD) + 10 * $mesh_pitch, $mesh_pitch)}]
if {abs($pair_offset - $mesh_pitch / 2) > 0.01} {
    error "partition VSS pin centre lies [format %.3f $pair_offset] um above VDD's in the mesh pitch, not half of it"
}

# rails and straps of the top's own logic, M7 to reach the mesh, and the M8 and M9 mesh under the bumps
# The M9 straps are the block's supply pins, where the chip's bumps land.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
# The tenant SRAM stacks lie midway between bumps of one net, 50 um from each, so M7 pairs every 3.6 um help the mesh
# carry the centre column's current to them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 3.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $pair_gap -pitch $mesh_pitch -offset $mesh_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $pair_gap -pitch $mesh_pitch -offset $mesh_x
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# pipes: their M7 supply pins join the mesh
define_pdn_grid -name pipes -voltage_domains CORE -macro -cells shp_pipe
add_pdn_connect -grid pipes -layers {M7 M8} -cut_pitch {0.078 0.078}

# SRAMs have their supply on M4
# Each tenant SRAM draws about 9 mA in a column 8.4 um wide, so it gets M5, M6 and M7 straps of its own, clear of
# the signal pins along its inner edge. Offsets count from the edge of the halo.
set pin_column 1.2
set sram_width [expr {[[[ord::get_db] findMaster [lindex $srams 0]] getWidth] / double($dbu)}]
set sram_m5_pairs [expr {int(($sram_width - $pin_column - 0.3 - 0.312) / 1.08) + 1}]
set sram_m7_pairs [expr {int(($sram_width - $pin_column - 0.3 - 1.632) / 2.4) + 1}]
foreach side {west east} orient {MY R0} {
    set first [expr {$side eq "west" ? 0.3 : $pin_column + 0.3}]
    define_pdn_grid -name srams_$side -voltage_domains CORE -macro -cells $srams -orient $orient -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid srams_$side -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset $first \
        -number_of_straps $sram_m5_pairs
    add_pdn_stripe -grid srams_$side -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
    add_pdn_stripe -grid srams_$side -layer M7 -width 0.544 -spacing 0.544 -pitch 2.4 -offset $first \
        -number_of_straps $sram_m7_pairs
    add_pdn_connect -grid srams_$side -layers {M4 M5}
    add_pdn_connect -grid srams_$side -layers {M5 M6}
    add_pdn_connect -grid srams_$side -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid srams_$side -layers {M7 M8} -cut_pitch {0.078 0.078}
}

pdngen

# feed points
# A bump's pad lands on its net's M9 straps, so sign-off takes its supply at five points spread along each such strap
# under the pad, where one point alone would crowd the current into a single spot.
set m9 [[ord::get_db_tech] findLayer M9]
set reach [expr {($bump_pad - $mesh_width) / 2}]
set stream [open $build/bump_sources.csv w]
puts $stream "bump,net,layer,x_um,y_um"
foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    foreach bump $bumps {
        lassign $bump name bump_net x y
        if {$bump_net ne $net} {
            continue
        }
        foreach strap [lsort -unique $straps] {
            lassign $strap column bottom top
            if {abs($column - $x) > $reach} {
                continue
            }
            set low [expr {max($y - $reach, $bottom + 0.5)}]
            set high [expr {min($y + $reach, $top - 0.5)}]
            if {$high < $low} {
                continue
            }
            for {set point 0} {$point < 5} {incr point} {
                set point_y [expr {$low + ($high - $low) * $point / 4.0}]
                puts $stream [format "%s,%s,M9,%.3f,%.3f" $name $net $column $point_y]
            }
        }
    }
}
close $stream
