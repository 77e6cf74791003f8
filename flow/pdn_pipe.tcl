add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps, and M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $pin_strap_pitch -offset 2.0

# The lanes draw the most current beside their SRAMs, so the bands of the two lane columns get M5 straps
# between the regular ones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set band [expr {$core_width / 3}]
set extra [expr {int($band / $strap_pitch)}]
set between [expr {0.3 + $strap_pitch / 2}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $between -number_of_straps $extra
set east_offset [expr {$between + ceil(($core_width - $band - $between) / $strap_pitch) * $strap_pitch}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $east_offset -number_of_straps $extra

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs have their supply on M4
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# pin shapes
# The top's solver feeds a partition at the centre of each of its supply pin shapes, and the top's M8 straps come in
# VDD and VSS pairs at a 6 um pitch. So each M7 pin strap is split into shapes centred on the pair grid, VSS half a
# pair pitch above VDD, and the top centres an M8 strap of each net on them. Spread over the height, they also take
# the partition's current where the top's straps bring it, not all at mid-height.
set tech [ord::get_db_tech]
set m7 [$tech findLayer $supply_pin_layer]
set pin_step [expr {round($pin_segment_step * $dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {net phase} $pin_segment_phases {
    set pin_grid [expr {$core_middle + round($phase * $dbu)}]
    set net_db [$block findNet $net]
    foreach port [$net_db getBTerms] {
        foreach pin [$port getBPins] {
            set shapes {}
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $m7} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {![llength $shapes]} continue
            odb::dbBPin_destroy $pin
            set pin [odb::dbBPin_create $port]
            foreach shape $shapes {
                lassign $shape strap_left strap_bottom strap_right strap_top
                set centres {}
                for {set index 0} {$index < $pin_segments} {incr index} {
                    set ideal [expr {$strap_bottom + ($index + 0.5) * ($strap_top - $strap_bottom) / double($pin_segments)}]
                    lappend centres [expr {$pin_grid + $pin_step * round(($ideal - $pin_grid) / double($pin_step))}]
                }
                for {set index 0} {$index < $pin_segments} {incr index} {
                    set centre [lindex $centres $index]
                    set low [expr {$index == 0 ? $strap_bottom : ([lindex $centres [expr {$index - 1}]] + $centre) / 2}]
                    set high [expr {$index == $pin_segments - 1 ? $strap_top : ($centre + [lindex $centres [expr {$index + 1}]]) / 2}]
                    set half [expr {min($centre - $low, $high - $centre)}]
                    odb::dbBox_create $pin $m7 $strap_left [expr {$centre - $half}] $strap_right [expr {$centre + $half}]
                }
            }
            $pin setPlacementStatus FIRM
        }
    }
}
